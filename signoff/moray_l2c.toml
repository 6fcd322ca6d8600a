include = "signoff/moray_l2c.limits.toml"
design = "designs/moray_l2c.json"
patience = 4

[files]
synth = "build/moray_l2c/1_synth.v"
odb = "build/moray_l2c/final.odb"
gds = "build/moray_l2c/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "l2c_tag_bank"
lef = "build/moray_l2c/bank/l2c_tag_bank.lef"
gds = "build/l2c_tag_bank/final.gds"
lib = { slow = "build/moray_l2c/bank/l2c_tag_bank_slow.lib", typical = "build/moray_l2c/bank/l2c_tag_bank_typical.lib", fast = "build/moray_l2c/bank/l2c_tag_bank_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/moray_l2c_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/moray_l2c_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/moray_l2c_mbist.sdc"]

# PORT BUDGETS
# Scan ports are idle in func and mbist but stay timed: 40% of the clk period
# outside, and of the hclk period for the hclk chain in the SDC.
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
