include = "signoff/cattail_ifd.limits.toml"
design = "build/eco/src/design.json"

related_clocks = [["clk", "axi_clk"]]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["build/eco/src/models/fakeregfile_32x46.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flip-flops for scan flip-flops and stitches the chains after placement"

[files]
synth = "build/eco/synth/cattail_ifd.v"
def = "build/eco/final/final.def"
gds = "build/eco/gds/cattail_ifd.gds"

# ports
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "axi_rst_n"
modes = ["func"]
input_ns = [0.0, 0.980]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# inputs that carry no information for the block
[[allow]]
what = "unread_input"
names = ["desc_data[41]", "desc_data[42]", "desc_data[43]", "desc_data[44]", "desc_data[45]", "desc_data[46]", "desc_data[47]", "desc_data[48]", "desc_data[49]", "desc_data[50]", "desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]"]
reason = "descriptor bits 63:41 are reserved and ignored by the interface description"

[[allow]]
what = "unread_input"
names = ["ref_data[150]", "ref_data[151]", "ref_data[152]", "ref_data[153]", "ref_data[154]", "ref_data[155]", "ref_data[156]", "ref_data[157]", "ref_data[158]", "ref_data[159]"]
reason = "pixel 15 of a reference row lies outside the 8-tap window of every output column"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "protection and byte offsets have no meaning for this slave, and bits 7:6 of each byte lie above the 6-bit table entries"

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "lockup latch of the scan chain that crosses from axi_clk to clk, open while axi_clk is low; it feeds only the SI pin of a clk flip-flop, so it is idle in functional mode"

# the layout of release 1.0, kept but for the change
[frozen]
start = "build/final/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "_34882_",
    "_34936_",
    "_34937_",
    "_34940_",
    "_34943_",
    "_34944_",
    "_34950_",
    "_34955_",
    "_34956_",
    "_34959_",
    "_34960_",
    "_34966_",
    "_34967_",
    "_34970_",
    "_34971_",
    "_34973_",
    "_34974_",
    "_34975_",
    "_34976_",
    "desc_port_data_q[40]$_DFF_P_",
    "u_desc_fifo.entries_q[0][40]$_DFFE_PP_",
    "u_desc_fifo.entries_q[1][40]$_DFFE_PP_",
    "u_desc_fifo.entries_q[2][40]$_DFFE_PP_",
    "u_desc_fifo.entries_q[3][40]$_DFFE_PP_",
    "u_sched.hprep_desc_q[40]$_DFF_P_",
    "u_sched.buffer_desc_q[0][36]$_DFFE_PP_",
    "u_sched.buffer_desc_q[1][36]$_DFFE_PP_",
    "u_sched.unit_same_filter_q$_DFF_P_",
    "u_vpass.pred_same_filter$_DFF_P_",
    "u_resid.resid_same_filter$_DFF_P_",
    "u_hadamard.coef_same_filter$_DFF_P_",
    "u_rate.block_same_filter_q$_DFF_P_",
    "u_rate.sum_same_filter$_DFF_P_",
    "u_cost.hold_same_filter_q$_DFF_P_",
    "u_cost.q1_same_filter_q$_DFF_P_",
    "u_cost.q2_same_filter_q$_DFF_P_",
]
reason = "the first 19 are the gates of the old best-pair enable cone that drive nothing once the enable takes its new cone; the other 17 are the new same_filter flip-flops, which join the clock tree as sinks on the clock leaf of the tag flip-flop beside them"

# bounds on the layout change, derived from the synthesized size of the change in the
# specification (Release 1.1 engineering change, Sign-off of the change)
[[goal]]
figure = "cells_added"
max = 775

[[goal]]
figure = "cells_removed"
max = 123

[[goal]]
figure = "cells_moved"
max = 0

# faults of the same_filter change, planted in the patched copy of the RTL
[[fault]]
name = "same_filter_ignored"
build = "patch -p4 -d build/eco/src < tests/cases/faults/same_filter_ignored.patch"
fails = "bench"

[[fault]]
name = "same_filter_late"
build = "patch -p4 -d build/eco/src < tests/cases/faults/same_filter_late.patch"
fails = "bench"

[[fault]]
name = "same_filter_tie"
build = "patch -p4 -d build/eco/src < tests/cases/faults/same_filter_tie.patch"
fails = "bench"

# the committed abstract and timing models of release 1.1 against a fresh build
[[rebuilt]]
committed = "views/cattail_ifd.lef"
built = "build/eco/views/cattail_ifd.lef"

[[rebuilt]]
committed = "views/cattail_ifd_*.lib"
built = "build/eco/views/cattail_ifd_*.lib"
