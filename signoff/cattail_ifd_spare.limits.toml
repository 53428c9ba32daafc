kind = "block"
kit = "asap7"

# base of release 1.4 for metal-only changes: the same function, clocks, memories, outline and pins,
# with spare cells and a revision field set in metal; the planned size of release 1.1 (about
# 50,000 cells estimated, about 30,000 measured) and its ceiling are kept
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static drop assumes 2 mW in every SRAM
[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_32x46 = 2.0

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.778
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.025]

# adjacent neighbor
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "src_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# farther neighbor
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# AXI4-Lite
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.980]
output_ns = [0.0, 0.980]

# sustained rate with the decision ready held high, at 2 columns per pass
[[goal]]
figure = "bench_cycles_per_unit"
max = 180

# outline at 54% starting utilization, 1.3:1 (131.004 x 100.710 um core in a 133.164 x 102.870 um die)
[[goal]]
figure = "die_area_um2"
max = 13700

[[goal]]
figure = "die_width_um"
min = 133.16
max = 133.17

[[goal]]
figure = "die_height_um"
min = 102.86
max = 102.88

# power on the workload at TT, with the 2 mW per register file above: release 1.4 draws 39.80 mW
# with its register-file clocks gated, and the spare flip-flops' clock pins add roughly 0.5 to 1 mW
[[goal]]
figure = "power_mw"
max = 45
