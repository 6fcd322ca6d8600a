include = "signoff/l2c_tag_bank.limits.toml"
design = "designs/l2c_tag_bank.json"

[files]
synth = "build/l2c_tag_bank/1_synth.v"
odb = "build/l2c_tag_bank/final.odb"
gds = "build/l2c_tag_bank/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# The bench tests the partition where it stands, so the top's macros need models too
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.v"]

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

# RESERVED FIELDS
[[allow]]
what = "constant_output"
names = ["da_cmd_data[24]", "da_cmd_data[25]", "da_cmd_data[26]", "da_cmd_data[27]", "da_cmd_data[28]", "da_cmd_data[29]", "da_cmd_data[30]", "da_cmd_data[31]",
         "res_data[118]", "res_data[119]", "res_data[120]", "res_data[121]", "res_data[122]", "res_data[123]", "res_data[124]", "res_data[125]", "res_data[126]", "res_data[127]"]
reason = "reserved fields of the data-array command and the lookup result, sent as zero (Moray-L2C interface, data arrays and partition)"

[[allow]]
what = "constant_output"
names = ["da_cmd_data[2]"]
reason = "opcode bit 2 is set only by WRITE_L1WB, which the top issues. A bank sends READ_TO_L1, READ_TO_SLICE and WRITE_FILL"

[[allow]]
what = "constant_output"
names = ["da_cmd_data[21]", "da_cmd_data[22]", "da_cmd_data[23]"]
reason = "the top three bits of the WRITE_FILL id are zero, because a bank sends the grant's five-bit MSHR index there and the grant's request carries the MSHR's way above it (Moray-L2C interface, partition)"

[[allow]]
what = "unread_input"
names = ["mch_data[10]", "mch_data[11]", "mch_data[12]", "mch_data[32]", "mch_data[33]", "mch_data[34]", "mch_data[35]", "mch_data[36]", "mch_data[37]", "mch_data[38]", "mch_data[39]",
         "req_data[56]", "req_data[57]", "req_data[58]", "req_data[59]", "req_data[60]", "req_data[61]", "req_data[62]", "req_data[63]"]
reason = "reserved fields of the hub's answer and the bank request, zero by definition (Moray-L2C interface, partition)"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the RTL ties scan_out low. The chains are stitched on the placed database, where the clock gates' test enables also join scan_en"

# POWER
# The partition's supply pins are its M6 straps. The top crosses them with its M7 straps, VDD
# and VSS each every 21.6 um, and feeds those from its bumps, so the partition's own drop is
# measured from the crossings: every M6 pin, at a 21.6 um pitch starting half a pitch in.
[power]
workload = "test=workload"
sources.VDD = [
    ["M6", 10.8, 3.057], ["M6", 32.4, 3.057], ["M6", 54.0, 3.057], ["M6", 75.6, 3.057], ["M6", 97.2, 3.057], ["M6", 118.8, 3.057],
    ["M6", 10.8, 8.457], ["M6", 32.4, 8.457], ["M6", 54.0, 8.457], ["M6", 75.6, 8.457], ["M6", 97.2, 8.457], ["M6", 118.8, 8.457],
    ["M6", 10.8, 13.857], ["M6", 32.4, 13.857], ["M6", 54.0, 13.857], ["M6", 75.6, 13.857], ["M6", 97.2, 13.857], ["M6", 118.8, 13.857],
    ["M6", 10.8, 19.257], ["M6", 32.4, 19.257], ["M6", 54.0, 19.257], ["M6", 75.6, 19.257], ["M6", 97.2, 19.257], ["M6", 118.8, 19.257],
    ["M6", 10.8, 24.657], ["M6", 32.4, 24.657], ["M6", 54.0, 24.657], ["M6", 75.6, 24.657], ["M6", 97.2, 24.657], ["M6", 118.8, 24.657],
    ["M6", 10.8, 30.057], ["M6", 32.4, 30.057], ["M6", 54.0, 30.057], ["M6", 75.6, 30.057], ["M6", 97.2, 30.057], ["M6", 118.8, 30.057],
    ["M6", 10.8, 35.457], ["M6", 32.4, 35.457], ["M6", 54.0, 35.457], ["M6", 75.6, 35.457], ["M6", 97.2, 35.457], ["M6", 118.8, 35.457],
    ["M6", 10.8, 40.857], ["M6", 32.4, 40.857], ["M6", 54.0, 40.857], ["M6", 75.6, 40.857], ["M6", 97.2, 40.857], ["M6", 118.8, 40.857],
    ["M6", 10.8, 46.257], ["M6", 32.4, 46.257], ["M6", 54.0, 46.257], ["M6", 75.6, 46.257], ["M6", 97.2, 46.257], ["M6", 118.8, 46.257],
    ["M6", 10.8, 51.657], ["M6", 32.4, 51.657], ["M6", 54.0, 51.657], ["M6", 75.6, 51.657], ["M6", 97.2, 51.657], ["M6", 118.8, 51.657],
    ["M6", 10.8, 57.057], ["M6", 32.4, 57.057], ["M6", 54.0, 57.057], ["M6", 75.6, 57.057], ["M6", 97.2, 57.057], ["M6", 118.8, 57.057],
    ["M6", 10.8, 62.457], ["M6", 32.4, 62.457], ["M6", 54.0, 62.457], ["M6", 75.6, 62.457], ["M6", 97.2, 62.457], ["M6", 118.8, 62.457],
    ["M6", 10.8, 67.857], ["M6", 32.4, 67.857], ["M6", 54.0, 67.857], ["M6", 75.6, 67.857], ["M6", 97.2, 67.857], ["M6", 118.8, 67.857],
]
sources.VSS = [
    ["M6", 10.8, 2.673], ["M6", 32.4, 2.673], ["M6", 54.0, 2.673], ["M6", 75.6, 2.673], ["M6", 97.2, 2.673], ["M6", 118.8, 2.673],
    ["M6", 10.8, 8.073], ["M6", 32.4, 8.073], ["M6", 54.0, 8.073], ["M6", 75.6, 8.073], ["M6", 97.2, 8.073], ["M6", 118.8, 8.073],
    ["M6", 10.8, 13.473], ["M6", 32.4, 13.473], ["M6", 54.0, 13.473], ["M6", 75.6, 13.473], ["M6", 97.2, 13.473], ["M6", 118.8, 13.473],
    ["M6", 10.8, 18.873], ["M6", 32.4, 18.873], ["M6", 54.0, 18.873], ["M6", 75.6, 18.873], ["M6", 97.2, 18.873], ["M6", 118.8, 18.873],
    ["M6", 10.8, 24.273], ["M6", 32.4, 24.273], ["M6", 54.0, 24.273], ["M6", 75.6, 24.273], ["M6", 97.2, 24.273], ["M6", 118.8, 24.273],
    ["M6", 10.8, 29.673], ["M6", 32.4, 29.673], ["M6", 54.0, 29.673], ["M6", 75.6, 29.673], ["M6", 97.2, 29.673], ["M6", 118.8, 29.673],
    ["M6", 10.8, 35.073], ["M6", 32.4, 35.073], ["M6", 54.0, 35.073], ["M6", 75.6, 35.073], ["M6", 97.2, 35.073], ["M6", 118.8, 35.073],
    ["M6", 10.8, 40.473], ["M6", 32.4, 40.473], ["M6", 54.0, 40.473], ["M6", 75.6, 40.473], ["M6", 97.2, 40.473], ["M6", 118.8, 40.473],
    ["M6", 10.8, 45.873], ["M6", 32.4, 45.873], ["M6", 54.0, 45.873], ["M6", 75.6, 45.873], ["M6", 97.2, 45.873], ["M6", 118.8, 45.873],
    ["M6", 10.8, 51.273], ["M6", 32.4, 51.273], ["M6", 54.0, 51.273], ["M6", 75.6, 51.273], ["M6", 97.2, 51.273], ["M6", 118.8, 51.273],
    ["M6", 10.8, 56.673], ["M6", 32.4, 56.673], ["M6", 54.0, 56.673], ["M6", 75.6, 56.673], ["M6", 97.2, 56.673], ["M6", 118.8, 56.673],
    ["M6", 10.8, 62.073], ["M6", 32.4, 62.073], ["M6", 54.0, 62.073], ["M6", 75.6, 62.073], ["M6", 97.2, 62.073], ["M6", 118.8, 62.073],
    ["M6", 10.8, 67.473], ["M6", 32.4, 67.473], ["M6", 54.0, 67.473], ["M6", 75.6, 67.473], ["M6", 97.2, 67.473], ["M6", 118.8, 67.473],
]
