include = "signoff/cattail_ifd_spare.limits.toml"
design = "build/grade_spare/src/design.json"

related_clocks = [["clk", "axi_clk"]]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/grade_spare/src/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["build/grade_spare/src/models/fakeregfile_32x46.sv"]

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
synth = "build/grade_spare/synth/cattail_ifd.v"
def = "build/grade_spare/metal_change/final.def"
gds = "build/grade_spare/metal_change/cattail_ifd.gds"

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

# A metal-only change on the routed base keeps its cells and fill in place, and its ports,
# pins and outline. Only the moved revision nets are routed again.
[frozen]
start = "build/grade_spare/final/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "trial of the metal-only change stage: revision bits 0 and 1 move between their tie cells, every other wire of the base is held"

# the planted faults of releases 1.0 and 1.1, in the copy of the sources of the base for metal changes
[[fault]]
name = "stall_plane_read"
build = "patch -p1 -d build/grade_spare/src < tests/cases/faults/stall_plane_read.patch"
fails = "bench"

[[fault]]
name = "stall_src_read"
build = "patch -p1 -d build/grade_spare/src < tests/cases/faults/stall_src_read.patch"
fails = "bench"

[[fault]]
name = "stall_row_gate"
build = "patch -p1 -d build/grade_spare/src < tests/cases/faults/stall_row_gate.patch"
fails = "bench"

[[fault]]
name = "bcast_coef_h_late"
build = "patch -p1 -d build/grade_spare/src < tests/cases/faults/bcast_coef_h_late.patch"
fails = "bench"

[[fault]]
name = "reset_desc_gate"
build = "patch -p1 -d build/grade_spare/src < tests/cases/faults/reset_desc_gate.patch"
fails = "bench"

[[fault]]
name = "same_filter_ignored"
build = "patch -p4 -d build/grade_spare/src < tests/cases/faults/same_filter_ignored.patch"
fails = "bench"

[[fault]]
name = "same_filter_late"
build = "patch -p4 -d build/grade_spare/src < tests/cases/faults/same_filter_late.patch"
fails = "bench"

[[fault]]
name = "same_filter_tie"
build = "patch -p4 -d build/grade_spare/src < tests/cases/faults/same_filter_tie.patch"
fails = "bench"
