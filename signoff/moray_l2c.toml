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

# CLOCK-DOMAIN CROSSINGS
# clk and hclk are asynchronous, and every crossing between them is one of those that the
# specification lists. Shift only moves the chains, each of which runs on one clock.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.start_request_q"]
reason = "the BIST start request is a level that follows the start bit written over AHB-Lite on hclk, changing only after clk has acknowledged the level before it, and is read on clk only through u_ahb_regs.u_start_sync. A run starts on the synchronized rising edge, and the edge register follows the synchronized level during reset, so no reset alone makes an edge"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start_ack", "bist_done", "parity_error_q"]
reason = "the start acknowledgement (the clk side's edge register), BIST done and the sticky parity-error flag are levels on clk, read on hclk only through u_ahb_regs.u_ack_sync, u_ahb_regs.u_done_sync and u_ahb_regs.u_error_sync"

[[crossing]]
scheme = "qualified"
from = ["bist_fail", "bist_fail_addr", "u_bank*.bist_fail", "u_bank*.bist_fail_addr"]
reason = "the fail flags and first-fail addresses of the banks' collars and of the victim buffer's collar stay still from the end of a run until the next start. The AHB read multiplexer passes them only while the hclk view of the synchronized done flag is set, and a start write clears that view"

# Tied low inside the partition, so its timing view gives them no clock
[[crossing]]
scheme = "static"
from = ["u_bank*.da_cmd_data[2]", "u_bank*.da_cmd_data[21]", "u_bank*.da_cmd_data[22]", "u_bank*.da_cmd_data[23]", "u_bank*.da_cmd_data[24]", "u_bank*.da_cmd_data[25]", "u_bank*.da_cmd_data[26]", "u_bank*.da_cmd_data[27]",
        "u_bank*.da_cmd_data[28]", "u_bank*.da_cmd_data[29]", "u_bank*.da_cmd_data[30]", "u_bank*.da_cmd_data[31]"]
reason = "opcode bit 2, the top three id bits [23:21] (an MSHR index has five bits) and the reserved bits [31:24] of each bank's data-array command are constant inside the partition. Only the top's own WRITE_L1WB sets bit 2, after the bank's output"

# RESET SYNCHRONIZERS
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "each reset pin is asynchronous and enters only the two-flop reset synchronizer of its own domain. Every other flop resets synchronously from the synchronizer's output"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["mbist"]
reason = "in at-speed BIST each reset pin still enters only its own reset synchronizer, since neither scan nor the BIST select bypasses a reset"

# RESERVED FIELDS AND UNUSED BITS
[[allow]]
what = "constant_output"
names = ["l1_rsp_data[52]", "l1_rsp_data[53]", "l1_rsp_data[54]", "l1_rsp_data[55]", "l1_rsp_data[56]", "l1_rsp_data[57]", "l1_rsp_data[58]", "l1_rsp_data[59]",
         "l1_rsp_data[60]", "l1_rsp_data[61]", "l1_rsp_data[62]", "l1_rsp_data[63]", "l1_rsp_data[64]", "l1_rsp_data[65]", "l1_rsp_data[66]", "l1_rsp_data[67]",
         "l1_rsp_data[68]", "l1_rsp_data[69]", "l1_rsp_data[70]", "l1_rsp_data[71]", "l1_rsp_data[72]", "l1_rsp_data[73]", "l1_rsp_data[74]", "l1_rsp_data[75]",
         "l1_rsp_data[76]", "l1_rsp_data[77]", "l1_rsp_data[78]", "l1_rsp_data[79]", "ha_req_data[50]", "ha_req_data[51]", "ha_req_data[52]", "ha_req_data[53]",
         "ha_req_data[54]", "ha_req_data[55]", "ha_req_data[56]", "ha_req_data[57]", "ha_req_data[58]", "ha_req_data[59]", "ha_req_data[60]", "ha_req_data[61]",
         "ha_req_data[62]", "ha_req_data[63]", "ha_rsp_data[140]", "ha_rsp_data[141]", "ha_rsp_data[142]", "ha_rsp_data[143]"]
reason = "reserved fields of the L1 response and of the home agent's request and response messages, sent as zero (Moray-L2C interface)"

[[allow]]
what = "constant_output"
names = ["ha_req_data[7]", "ha_req_data[8]", "ha_req_data[9]"]
reason = "the upper three bits of the 8-bit request id. The id is an MSHR index (at most 24) or a victim-buffer index (16), so the home port keeps five bits of it"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[22]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "no register has a field in these bits, and the ID value 0x4C32_4301 has zeros there, so every read returns zero in them (Moray-L2C interface, AHB-Lite registers)"

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the slave answers every transfer with OKAY (Moray-L2C interface, AHB-Lite slave)"

[[allow]]
what = "unread_input"
names = ["l1_req_data[51]", "l1_req_data[52]", "l1_req_data[53]", "l1_req_data[54]", "l1_req_data[55]", "l1_req_data[56]", "l1_req_data[57]", "l1_req_data[58]",
         "l1_req_data[59]", "l1_req_data[60]", "l1_req_data[61]", "l1_req_data[62]", "l1_req_data[63]", "l1_req_data[64]", "l1_req_data[65]", "l1_req_data[66]",
         "l1_req_data[67]", "l1_req_data[68]", "l1_req_data[69]", "l1_req_data[70]", "l1_req_data[71]", "l1_req_data[72]", "l1_req_data[73]", "l1_req_data[74]",
         "l1_req_data[75]", "l1_req_data[76]", "l1_req_data[77]", "l1_req_data[78]", "l1_req_data[79]", "l1_wb_info[6]", "l1_wb_info[7]", "ha_dn_data[51]",
         "ha_dn_data[52]", "ha_dn_data[53]", "ha_dn_data[54]", "ha_dn_data[55]", "ha_dn_data[56]", "ha_dn_data[57]", "ha_dn_data[58]", "ha_dn_data[59]",
         "ha_dn_data[60]", "ha_dn_data[61]", "ha_dn_data[62]", "ha_dn_data[63]"]
reason = "reserved fields of the L1 request, the L1 writeback information and the home agent's down messages, sent as zero and ignored (Moray-L2C interface)"

[[allow]]
what = "unread_input"
names = ["l1_wb_data"]
reason = "the data arrays capture the L1 writeback beats from the shared link, and the slice never stores them (Moray-L2C interface, L1 writeback link)"

[[allow]]
what = "unread_input"
names = ["l1_wb_info[3]", "l1_wb_info[4]"]
reason = "the beat number of an L1 writeback transfer. The slice acts only on the transfer marked last, and the data arrays count the beats"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[1]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]",
         "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]",
         "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]",
         "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]",
         "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave supports only 32-bit transfers, so the size and the byte address are not decoded, and htrans[1] alone tells a transfer from IDLE or BUSY. Only bit 0 of BIST_CTRL is writable, so the other write-data bits are not read (Moray-L2C interface, AHB-Lite slave)"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL leaves the top's scan_in bits unread and ties the top's scan_out bits low. The chains are stitched on the placed database, where the clock gates' test enables also join scan_en"

# POWER
# Micro-bumps on a 43.2 um array, VDD and VSS alternating, each over an M9 strap of its own
# net. The feed points follow from the top's power grid and are written by the command below.
[power]
workload = "test=workload"
# BEGIN BUMP POINTS: openroad -python -exit scripts/bump_points.py build/moray_l2c/3_pdn.odb signoff/moray_l2c.toml
# VDD: 20 bumps, 232 points
sources.VDD = [
    ["M9", 5.370, 10.200], ["M9", 5.370, 14.200], ["M9", 5.370, 18.200], ["M9", 5.370, 22.200],
    ["M9", 10.770, 10.200], ["M9", 10.770, 14.200], ["M9", 10.770, 18.200], ["M9", 10.770, 22.200],
    ["M9", 16.170, 10.200], ["M9", 16.170, 14.200], ["M9", 16.170, 18.200], ["M9", 16.170, 22.200],
    ["M9", 5.370, 96.600], ["M9", 5.370, 100.600], ["M9", 5.370, 104.600], ["M9", 5.370, 108.600],
    ["M9", 10.770, 96.600], ["M9", 10.770, 100.600], ["M9", 10.770, 104.600], ["M9", 10.770, 108.600],
    ["M9", 16.170, 96.600], ["M9", 16.170, 100.600], ["M9", 16.170, 104.600], ["M9", 16.170, 108.600],
    ["M9", 5.370, 183.000], ["M9", 5.370, 187.000], ["M9", 5.370, 191.000], ["M9", 5.370, 195.000],
    ["M9", 10.770, 183.000], ["M9", 10.770, 187.000], ["M9", 10.770, 191.000], ["M9", 10.770, 195.000],
    ["M9", 16.170, 183.000], ["M9", 16.170, 187.000], ["M9", 16.170, 191.000], ["M9", 16.170, 195.000],
    ["M9", 5.370, 269.400], ["M9", 5.370, 273.400], ["M9", 5.370, 277.400], ["M9", 5.370, 281.400],
    ["M9", 10.770, 269.400], ["M9", 10.770, 273.400], ["M9", 10.770, 277.400], ["M9", 10.770, 281.400],
    ["M9", 16.170, 269.400], ["M9", 16.170, 273.400], ["M9", 16.170, 277.400], ["M9", 16.170, 281.400],
    ["M9", 48.570, 53.400], ["M9", 48.570, 57.400], ["M9", 48.570, 61.400], ["M9", 48.570, 65.400],
    ["M9", 53.970, 53.400], ["M9", 53.970, 57.400], ["M9", 53.970, 61.400], ["M9", 53.970, 65.400],
    ["M9", 59.370, 53.400], ["M9", 59.370, 57.400], ["M9", 59.370, 61.400], ["M9", 59.370, 65.400],
    ["M9", 48.570, 139.800], ["M9", 48.570, 143.800], ["M9", 48.570, 147.800], ["M9", 48.570, 151.800],
    ["M9", 53.970, 139.800], ["M9", 53.970, 143.800], ["M9", 53.970, 147.800], ["M9", 53.970, 151.800],
    ["M9", 59.370, 139.800], ["M9", 59.370, 143.800], ["M9", 59.370, 147.800], ["M9", 59.370, 151.800],
    ["M9", 48.570, 226.200], ["M9", 48.570, 230.200], ["M9", 48.570, 234.200], ["M9", 48.570, 238.200],
    ["M9", 53.970, 226.200], ["M9", 53.970, 230.200], ["M9", 53.970, 234.200], ["M9", 53.970, 238.200],
    ["M9", 59.370, 226.200], ["M9", 59.370, 230.200], ["M9", 59.370, 234.200], ["M9", 59.370, 238.200],
    ["M9", 91.770, 10.200], ["M9", 91.770, 14.200], ["M9", 91.770, 18.200], ["M9", 91.770, 22.200],
    ["M9", 97.170, 10.200], ["M9", 97.170, 14.200], ["M9", 97.170, 18.200], ["M9", 97.170, 22.200],
    ["M9", 102.570, 10.200], ["M9", 102.570, 14.200], ["M9", 102.570, 18.200], ["M9", 102.570, 22.200],
    ["M9", 91.770, 96.600], ["M9", 91.770, 100.600], ["M9", 91.770, 104.600], ["M9", 91.770, 108.600],
    ["M9", 97.170, 96.600], ["M9", 97.170, 100.600], ["M9", 97.170, 104.600], ["M9", 97.170, 108.600],
    ["M9", 102.570, 96.600], ["M9", 102.570, 100.600], ["M9", 102.570, 104.600], ["M9", 102.570, 108.600],
    ["M9", 91.770, 183.000], ["M9", 91.770, 187.000], ["M9", 91.770, 191.000], ["M9", 91.770, 195.000],
    ["M9", 97.170, 183.000], ["M9", 97.170, 187.000], ["M9", 97.170, 191.000], ["M9", 97.170, 195.000],
    ["M9", 102.570, 183.000], ["M9", 102.570, 187.000], ["M9", 102.570, 191.000], ["M9", 102.570, 195.000],
    ["M9", 91.770, 269.400], ["M9", 91.770, 273.400], ["M9", 91.770, 277.400], ["M9", 91.770, 281.400],
    ["M9", 97.170, 269.400], ["M9", 97.170, 273.400], ["M9", 97.170, 277.400], ["M9", 97.170, 281.400],
    ["M9", 102.570, 269.400], ["M9", 102.570, 273.400], ["M9", 102.570, 277.400], ["M9", 102.570, 281.400],
    ["M9", 134.970, 53.400], ["M9", 134.970, 57.400], ["M9", 134.970, 61.400], ["M9", 134.970, 65.400],
    ["M9", 140.370, 53.400], ["M9", 140.370, 57.400], ["M9", 140.370, 61.400], ["M9", 140.370, 65.400],
    ["M9", 145.770, 53.400], ["M9", 145.770, 57.400], ["M9", 145.770, 61.400], ["M9", 145.770, 65.400],
    ["M9", 134.970, 139.800], ["M9", 134.970, 143.800], ["M9", 134.970, 147.800], ["M9", 134.970, 151.800],
    ["M9", 140.370, 139.800], ["M9", 140.370, 143.800], ["M9", 140.370, 147.800], ["M9", 140.370, 151.800],
    ["M9", 134.970, 226.200], ["M9", 134.970, 230.200], ["M9", 134.970, 234.200], ["M9", 134.970, 238.200],
    ["M9", 140.370, 226.200], ["M9", 140.370, 230.200], ["M9", 140.370, 234.200], ["M9", 140.370, 238.200],
    ["M9", 178.170, 10.200], ["M9", 178.170, 14.200], ["M9", 178.170, 18.200], ["M9", 178.170, 22.200],
    ["M9", 183.570, 10.200], ["M9", 183.570, 14.200], ["M9", 183.570, 18.200], ["M9", 183.570, 22.200],
    ["M9", 188.970, 10.200], ["M9", 188.970, 14.200], ["M9", 188.970, 18.200], ["M9", 188.970, 22.200],
    ["M9", 178.170, 96.600], ["M9", 178.170, 100.600], ["M9", 178.170, 104.600], ["M9", 178.170, 108.600],
    ["M9", 183.570, 96.600], ["M9", 183.570, 100.600], ["M9", 183.570, 104.600], ["M9", 183.570, 108.600],
    ["M9", 188.970, 96.600], ["M9", 188.970, 100.600], ["M9", 188.970, 104.600], ["M9", 188.970, 108.600],
    ["M9", 221.370, 53.400], ["M9", 221.370, 57.400], ["M9", 221.370, 61.400], ["M9", 221.370, 65.400],
    ["M9", 226.770, 53.400], ["M9", 226.770, 57.400], ["M9", 226.770, 61.400], ["M9", 226.770, 65.400],
    ["M9", 232.170, 53.400], ["M9", 232.170, 57.400], ["M9", 232.170, 61.400], ["M9", 232.170, 65.400],
    ["M9", 221.370, 131.800], ["M9", 221.370, 135.800], ["M9", 221.370, 139.800], ["M9", 221.370, 143.800],
    ["M9", 226.770, 131.800], ["M9", 226.770, 135.800], ["M9", 226.770, 139.800], ["M9", 226.770, 143.800],
    ["M9", 232.170, 131.800], ["M9", 232.170, 135.800], ["M9", 232.170, 139.800], ["M9", 232.170, 143.800],
    ["M9", 264.570, 10.200], ["M9", 264.570, 14.200], ["M9", 264.570, 18.200], ["M9", 264.570, 22.200],
    ["M9", 269.970, 10.200], ["M9", 269.970, 14.200], ["M9", 269.970, 18.200], ["M9", 269.970, 22.200],
    ["M9", 275.370, 10.200], ["M9", 275.370, 14.200], ["M9", 275.370, 18.200], ["M9", 275.370, 22.200],
    ["M9", 264.570, 96.600], ["M9", 264.570, 100.600], ["M9", 264.570, 104.600], ["M9", 264.570, 108.600],
    ["M9", 269.970, 96.600], ["M9", 269.970, 100.600], ["M9", 269.970, 104.600], ["M9", 269.970, 108.600],
    ["M9", 275.370, 96.600], ["M9", 275.370, 100.600], ["M9", 275.370, 104.600], ["M9", 275.370, 108.600],
]
# VSS: 20 bumps, 240 points
sources.VSS = [
    ["M9", 2.970, 53.400], ["M9", 2.970, 57.400], ["M9", 2.970, 61.400], ["M9", 2.970, 65.400],
    ["M9", 8.370, 53.400], ["M9", 8.370, 57.400], ["M9", 8.370, 61.400], ["M9", 8.370, 65.400],
    ["M9", 13.770, 53.400], ["M9", 13.770, 57.400], ["M9", 13.770, 61.400], ["M9", 13.770, 65.400],
    ["M9", 2.970, 139.800], ["M9", 2.970, 143.800], ["M9", 2.970, 147.800], ["M9", 2.970, 151.800],
    ["M9", 8.370, 139.800], ["M9", 8.370, 143.800], ["M9", 8.370, 147.800], ["M9", 8.370, 151.800],
    ["M9", 13.770, 139.800], ["M9", 13.770, 143.800], ["M9", 13.770, 147.800], ["M9", 13.770, 151.800],
    ["M9", 2.970, 226.200], ["M9", 2.970, 230.200], ["M9", 2.970, 234.200], ["M9", 2.970, 238.200],
    ["M9", 8.370, 226.200], ["M9", 8.370, 230.200], ["M9", 8.370, 234.200], ["M9", 8.370, 238.200],
    ["M9", 13.770, 226.200], ["M9", 13.770, 230.200], ["M9", 13.770, 234.200], ["M9", 13.770, 238.200],
    ["M9", 46.170, 10.200], ["M9", 46.170, 14.200], ["M9", 46.170, 18.200], ["M9", 46.170, 22.200],
    ["M9", 51.570, 10.200], ["M9", 51.570, 14.200], ["M9", 51.570, 18.200], ["M9", 51.570, 22.200],
    ["M9", 56.970, 10.200], ["M9", 56.970, 14.200], ["M9", 56.970, 18.200], ["M9", 56.970, 22.200],
    ["M9", 46.170, 96.600], ["M9", 46.170, 100.600], ["M9", 46.170, 104.600], ["M9", 46.170, 108.600],
    ["M9", 51.570, 96.600], ["M9", 51.570, 100.600], ["M9", 51.570, 104.600], ["M9", 51.570, 108.600],
    ["M9", 56.970, 96.600], ["M9", 56.970, 100.600], ["M9", 56.970, 104.600], ["M9", 56.970, 108.600],
    ["M9", 46.170, 183.000], ["M9", 46.170, 187.000], ["M9", 46.170, 191.000], ["M9", 46.170, 195.000],
    ["M9", 51.570, 183.000], ["M9", 51.570, 187.000], ["M9", 51.570, 191.000], ["M9", 51.570, 195.000],
    ["M9", 56.970, 183.000], ["M9", 56.970, 187.000], ["M9", 56.970, 191.000], ["M9", 56.970, 195.000],
    ["M9", 46.170, 269.400], ["M9", 46.170, 273.400], ["M9", 46.170, 277.400], ["M9", 46.170, 281.400],
    ["M9", 51.570, 269.400], ["M9", 51.570, 273.400], ["M9", 51.570, 277.400], ["M9", 51.570, 281.400],
    ["M9", 56.970, 269.400], ["M9", 56.970, 273.400], ["M9", 56.970, 277.400], ["M9", 56.970, 281.400],
    ["M9", 89.370, 53.400], ["M9", 89.370, 57.400], ["M9", 89.370, 61.400], ["M9", 89.370, 65.400],
    ["M9", 94.770, 53.400], ["M9", 94.770, 57.400], ["M9", 94.770, 61.400], ["M9", 94.770, 65.400],
    ["M9", 100.170, 53.400], ["M9", 100.170, 57.400], ["M9", 100.170, 61.400], ["M9", 100.170, 65.400],
    ["M9", 89.370, 139.800], ["M9", 89.370, 143.800], ["M9", 89.370, 147.800], ["M9", 89.370, 151.800],
    ["M9", 94.770, 139.800], ["M9", 94.770, 143.800], ["M9", 94.770, 147.800], ["M9", 94.770, 151.800],
    ["M9", 100.170, 139.800], ["M9", 100.170, 143.800], ["M9", 100.170, 147.800], ["M9", 100.170, 151.800],
    ["M9", 89.370, 226.200], ["M9", 89.370, 230.200], ["M9", 89.370, 234.200], ["M9", 89.370, 238.200],
    ["M9", 94.770, 226.200], ["M9", 94.770, 230.200], ["M9", 94.770, 234.200], ["M9", 94.770, 238.200],
    ["M9", 100.170, 226.200], ["M9", 100.170, 230.200], ["M9", 100.170, 234.200], ["M9", 100.170, 238.200],
    ["M9", 132.570, 10.200], ["M9", 132.570, 14.200], ["M9", 132.570, 18.200], ["M9", 132.570, 22.200],
    ["M9", 137.970, 10.200], ["M9", 137.970, 14.200], ["M9", 137.970, 18.200], ["M9", 137.970, 22.200],
    ["M9", 143.370, 10.200], ["M9", 143.370, 14.200], ["M9", 143.370, 18.200], ["M9", 143.370, 22.200],
    ["M9", 132.570, 96.600], ["M9", 132.570, 100.600], ["M9", 132.570, 104.600], ["M9", 132.570, 108.600],
    ["M9", 137.970, 96.600], ["M9", 137.970, 100.600], ["M9", 137.970, 104.600], ["M9", 137.970, 108.600],
    ["M9", 143.370, 96.600], ["M9", 143.370, 100.600], ["M9", 143.370, 104.600], ["M9", 143.370, 108.600],
    ["M9", 132.570, 183.000], ["M9", 132.570, 187.000], ["M9", 132.570, 191.000], ["M9", 132.570, 195.000],
    ["M9", 137.970, 183.000], ["M9", 137.970, 187.000], ["M9", 137.970, 191.000], ["M9", 137.970, 195.000],
    ["M9", 143.370, 183.000], ["M9", 143.370, 187.000], ["M9", 143.370, 191.000], ["M9", 143.370, 195.000],
    ["M9", 132.570, 269.400], ["M9", 132.570, 273.400], ["M9", 132.570, 277.400], ["M9", 132.570, 281.400],
    ["M9", 137.970, 269.400], ["M9", 137.970, 273.400], ["M9", 137.970, 277.400], ["M9", 137.970, 281.400],
    ["M9", 143.370, 269.400], ["M9", 143.370, 273.400], ["M9", 143.370, 277.400], ["M9", 143.370, 281.400],
    ["M9", 175.770, 53.400], ["M9", 175.770, 57.400], ["M9", 175.770, 61.400], ["M9", 175.770, 65.400],
    ["M9", 181.170, 53.400], ["M9", 181.170, 57.400], ["M9", 181.170, 61.400], ["M9", 181.170, 65.400],
    ["M9", 186.570, 53.400], ["M9", 186.570, 57.400], ["M9", 186.570, 61.400], ["M9", 186.570, 65.400],
    ["M9", 175.770, 131.800], ["M9", 175.770, 135.800], ["M9", 175.770, 139.800], ["M9", 175.770, 143.800],
    ["M9", 181.170, 131.800], ["M9", 181.170, 135.800], ["M9", 181.170, 139.800], ["M9", 181.170, 143.800],
    ["M9", 186.570, 131.800], ["M9", 186.570, 135.800], ["M9", 186.570, 139.800], ["M9", 186.570, 143.800],
    ["M9", 218.970, 10.200], ["M9", 218.970, 14.200], ["M9", 218.970, 18.200], ["M9", 218.970, 22.200],
    ["M9", 224.370, 10.200], ["M9", 224.370, 14.200], ["M9", 224.370, 18.200], ["M9", 224.370, 22.200],
    ["M9", 229.770, 10.200], ["M9", 229.770, 14.200], ["M9", 229.770, 18.200], ["M9", 229.770, 22.200],
    ["M9", 218.970, 96.600], ["M9", 218.970, 100.600], ["M9", 218.970, 104.600], ["M9", 218.970, 108.600],
    ["M9", 224.370, 96.600], ["M9", 224.370, 100.600], ["M9", 224.370, 104.600], ["M9", 224.370, 108.600],
    ["M9", 229.770, 96.600], ["M9", 229.770, 100.600], ["M9", 229.770, 104.600], ["M9", 229.770, 108.600],
    ["M9", 262.170, 53.400], ["M9", 262.170, 57.400], ["M9", 262.170, 61.400], ["M9", 262.170, 65.400],
    ["M9", 267.570, 53.400], ["M9", 267.570, 57.400], ["M9", 267.570, 61.400], ["M9", 267.570, 65.400],
    ["M9", 272.970, 53.400], ["M9", 272.970, 57.400], ["M9", 272.970, 61.400], ["M9", 272.970, 65.400],
    ["M9", 262.170, 131.800], ["M9", 262.170, 135.800], ["M9", 262.170, 139.800], ["M9", 262.170, 143.800],
    ["M9", 267.570, 131.800], ["M9", 267.570, 135.800], ["M9", 267.570, 139.800], ["M9", 267.570, 143.800],
    ["M9", 272.970, 131.800], ["M9", 272.970, 135.800], ["M9", 272.970, 139.800], ["M9", 272.970, 143.800],
]
# END BUMP POINTS
