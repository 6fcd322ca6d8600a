# SLEW LIMITS OF THE TOP'S SLEW FIX (flow/slew_fix.tcl), in ps at SS
# An input of that stage only, so that a new value reruns it and the stages after it, and not
# the ECO before it.
#
# The partitions' inputs: each timing view gives an input one setup value, taken with a sharp
# edge at the pin, and the partition's own constraints drive its inputs from a BUFx4. At
# cd4723a the top reached 99 of the banks' input pins with more than 300 ps, and 65 more with
# over 200 (one session on the final database at SS, func), the worst 717 ps. A bound of 150
# ps also buffered inputs at 144 ps with a BUFx2, which cost a bank's scan input 47 ps in flat
# timing, so the bound takes the worst ones only.
set partition_pin_slew 250
# The ports: the same bound, so that the chip's own wiring meets an edge from a buffer beside
# the pin. At cd4723a scan_out[44] reached its port with 902 ps (the same session).
set port_slew 250
