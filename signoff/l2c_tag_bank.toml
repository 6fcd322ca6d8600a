include = "signoff/l2c_tag_bank.limits.toml"
design = "designs/l2c_tag_bank.json"

[files]
synth = "build/l2c_tag_bank/1_synth.v"
odb = "build/l2c_tag_bank/final.odb"
gds = "build/l2c_tag_bank/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/l2c_tag_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2c_tag_bank_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/l2c_tag_bank_mbist.sdc"]

# PORT BUDGETS
# The partition's own budgets, derived in the specification from the top's
# budgets and the floorplan; delays outside the partition, in ns.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.250]
output_ns = [0.0, 4.250]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.350]

[[timing.port]]
name = "req_credit*"
output_ns = [0.0, 0.300]

[[timing.port]]
name = "lkp_*"
output_ns = [0.0, 0.650]

[[timing.port]]
name = "res_*"
output_ns = [0.0, 0.460]

[[timing.port]]
name = "da_cmd_*"
output_ns = [0.0, 0.270]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.260]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
