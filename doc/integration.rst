Moray-L2C integration notes
===========================

The slice `moray_l2c` is one hard macro for each core, an L in a 291.6 um square whose north-east quarter (145.8 by 145.8 um) is left to the core's clock and power controller. It connects to the core's two L1 caches on its west edge, to the data arrays on its south edge, to the home agent on its east edge below the notch, and to the fabric's AHB-Lite and the test controller on its north edge. This note gives what chip integration must wire and guarantee around it. Port and message formats are in "Moray-L2C interface", and the slice's structure and budgets in "Moray-L2C specification".

All slice ports are registered at the pins. The budgets outside the slice, counted from the mean clock arrival at the slice's registers, are 445 ps for the L1 links, 500 ps for the data arrays, 610 ps for the home-agent channels and 1.1 ns for AHB-Lite.

Data arrays
-----------

The data arrays hold the line data of the L2 and deliver lines to the L1s on their own path. The slice steers them with one command slot for each bank on `da_cmd` and receives the lines it reads on `da_rdata`. A slot carries at most one command a cycle, and the arrays must take every valid command, since `da_cmd` has no ready.

.. list-table::
   :header-rows: 1

   * - command
     - what the arrays do
     - data
   * - `READ_TO_L1`
     - read the line at (bank, set, way) and deliver it to the L1s in the L1 mask
     - arrays to the L1s, on the arrays' own path
   * - `READ_TO_SLICE`
     - read the line and return it on `da_rdata`
     - four beats to the slice
   * - `WRITE_FILL`
     - write the grant data of the home agent for MSHR index `id` into (bank, set, way), and deliver the line to the L1s in the L1 mask
     - home agent to the arrays, then to the L1s
   * - `WRITE_L1WB`
     - write into (bank, set, way) the four data beats of the message of the source L1 in the L1 mask whose last beat was taken at edge T, where the command is valid in the cycle after edge T+3. An `ACK` carries no beat
     - captured `l1_wb` beats

Commands take effect in the order in which they appear at the pins, and commands of one cycle count in bank order. A read that follows a write to the same line at the pins returns the written data.

Reads to the slice. `READ_TO_SLICE` returns the line as four beats in consecutive cycles, beat 0 first. Beat 0 may be taken at the fourth edge after the edge at which the arrays took the command (`DA_READ_LATENCY` = 4), or later. Lines come back in the order of their commands. The slice reserves a victim-buffer line before it issues every `READ_TO_SLICE`, so `da_rdata` needs no flow control and the arrays may return the beats at any latency of at least four cycles, with the last beat no later than 256 cycles after the command. The slice relies on that limit to drop the lines read before a reset of its `clk` domain.

Fills. The home agent sends the grant message to the slice on `ha_dn` and the grant's line data to the arrays, marked with the MSHR index that the slice put in its request (`ha_req_data` id). The arrays hold a `WRITE_FILL` until the data for its index has arrived, and later commands to the same line wait behind it. The `WRITE_FILL` reaches the pins at least 7 cycles after the grant message was taken on `ha_dn`. Data sent no later than the grant message is normally there first. The slice sends a new request with an MSHR index only after the `WRITE_FILL` of that index's previous grant has left the pins, so one index never has two fills outstanding at the arrays.

L1 writebacks. The `l1_wb` link from the L1s is wired both to the slice and to the data arrays, which capture every beat taken at an edge where `l1_wb_valid` and `l1_wb_ready` are high. The arrays keep the last eight beats (two messages) of each L1 source, because an L1 can send a second message while the first one's command is still due. The slice writes a line that stays in the L2 with a `WRITE_L1WB` command that is valid at the pins in the cycle after edge T+3, where T is the edge that took the message's last beat. Beats that no command writes are dropped, because the line was clean or leaves the slice through the victim buffer.

Grants and line data. A grant message on `l1_rsp` and the line from the arrays travel separately, and the slice gives no order between them. The L1 and array interfaces must pair them. For an uncontended read hit the slice's `READ_TO_L1` command is at the pins 7 cycles after the request was accepted.

Home agent
----------

The three home-agent channels are ordered and credit-based. The home agent sends probes and grants on `ha_dn`, and the slice sends requests on `ha_req` and probe responses and writeback data on `ha_rsp`. A sender may send one transfer for each credit it holds, and a receiver returns a credit with a one-cycle pulse.

A reset of the slice's `clk` domain alone is a link reset for all three channels:

- `ha_dn` messages that arrive while the slice's internal reset is asserted are dropped. The home agent must treat the slice's traffic in flight as lost.
- The home agent's `ha_dn` credit counter must restart from zero with the slice's reset and be zero before the first credit returns. The home agent therefore needs the slice's `rst_n` or a reset derived from it.
- After the internal reset releases, the slice returns `DN_CREDITS` = 4 credits on `ha_dn_credit`, one pulse a cycle.
- The slice's counters for `ha_req` and `ha_rsp` restart from zero, and the home agent returns its credits after the reset in the same way, at most 15 for each channel.

The internal reset asserts as soon as `rst_n` falls, because the pin clears both synchronizer stages at once, so `ha_dn_credit` falls without waiting for a `clk` edge. It releases at the second `clk` edge after `rst_n` rises. The home agent may send again as soon as it has a credit.

Clock and reset
---------------

`clk` (0.9 GHz) and `rst_n` come from the core's clock and power controller and enter on the notch edges next to the notch's inner corner, at (145.8, 145.8) um from the slice's south-west corner. The slice's clock tree starts there, and its insertion delay to the registers is part of the Liberty views. The chip's clock tree must balance the slice's `clk` pin against the registers of the L1s, the home agent and the data arrays, because the port budgets above count from the mean clock arrival at the slice's registers.

`rst_n` is active low and asynchronous at the pin, and a two-flop synchronizer inside the slice makes it synchronous. The core's two L1s must be reset with it, since the slice forgets the answers that they owe at the reset. `clk` must run during reset and after it. After release each bank writes zero to its 256 state words (256 cycles). Requests taken in that time wait in the bank queues, and every port accepts transfers from the first cycle after release.

Fabric clock domain
-------------------

`hclk` (450 MHz) and `hresetn` enter on the north edge and run only the AHB-Lite slave, which holds the BIST control and status and the error and information registers. `hclk` is asynchronous to `clk`, and the slice synchronizes every signal that crosses. A reset of `hclk` alone clears the AHB slave and `BIST_CTRL` and leaves traffic and a BIST run undisturbed. A reset of `clk` alone leaves the AHB side readable. The slave answers every transfer with zero wait states.

In scan shift both clock ports run at 100 MHz. The 47 scan chains have their own `scan_in` and `scan_out` pins on the north edge, and `scan_en` also enables the clock gates.

Power
-----

The slice has one supply pair, VDD and VSS. Its grid is built in two levels:

- Each of the four tag-bank partitions has M1 and M2 rails and M5 and M6 straps, with power pins on M6.
- The top has the same rails and straps over its standard-cell rows and a mesh on M7 to M9 at a 21.6 um pitch over the whole L. The M7 straps connect to the partitions' M6 pins.
- M8 and M9 carry the slice's supply, and the chip's grid connects to them over the slice.

Static IR drop inside the slice is held to 3% of the supply for each rail, 1.0% inside a partition and 2.0% at the top, measured from the slice's M9 grid. The chip grid above it must be budgeted on top of this. The SRAM macros are counted at 2.0 mW for each `fakeram_256x64` (20 in the partitions) and 1.5 mW for each `fakeregfile_64x64` (2 at the top).

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - contents
     - target
   * - GDS
     - the routed slice with the four partitions merged, SRAM macros as references without layout
     - built by make handoff into build/handoff
   * - LEF
     - abstract with pins on the slice's edges and the L outline given as obstructions on every layer, because the ASAP7 technology LEF has no overlap layer. The notch is free of pins and obstructions
     - built by make handoff into build/handoff
   * - Liberty
     - one file for each corner, SS (0.63 V, 100 C), TT and FF, each written in a session of its own, with the timing of every port and the clock pin
     - built by make handoff into build/handoff
   * - netlist
     - Verilog of the top with the partitions as instances, and of the partition
     - built by make handoff into build/handoff
   * - SPEF
     - parasitics of the top and of the partition for each corner, for flat timing
     - built by make handoff into build/handoff
   * - SDC
     - constraints for `func`, `mbist` and `shift` at the slice's pins
     - built by make handoff into build/handoff

The SRAM macros have typical-corner Liberty only and no GDS. The views carry them as black boxes, and figures that rest on them are estimates.
