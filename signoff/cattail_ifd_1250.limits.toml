kind = "block"
kit = "asap7"

# speed grade of release 1.1: same function, memories, outline and pins at a faster core clock
# twice the estimate of about 50,000 cells, since synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static drop assumes 2 mW in every SRAM at 1.125 GHz, scaled with the clock to 2.22 mW at 1.25 GHz
[power]
macro_mw.fakeregfile_128x64 = 2.22
macro_mw.fakeregfile_32x46 = 2.22

# clocks: core clock 1.25 GHz, AXI4-Lite clock divided by two
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.600
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.025]

# adjacent neighbor: its launch and wire delay in ps are those of the 1.125 GHz grade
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

# the outline of releases 1.0 and 1.1 (131.004 x 100.710 um core in a 133.164 x 102.870 um die)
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
