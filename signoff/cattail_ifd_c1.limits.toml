kind = "block"
kit = "asap7"

# derivative at one column per pass: about 40,500 cells planned, the 50,000 of C = 2 scaled by the
# first synthesis under one script (24,426 cells at C = 1 against 30,188 at C = 2); the ceiling is
# kept at 72,000, under twice that, since synthesis settings alone move the count by half
cells = 72000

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

# sustained rate with the decision ready held high, at one column per pass
[[goal]]
figure = "bench_cycles_per_unit"
max = 360

# outline at 54% starting utilization, 1.3:1, sized from the derivative's own first synthesis
# (122.256 x 93.690 um core in a 124.416 x 95.850 um die, 11,925.3 um2)
[[goal]]
figure = "die_area_um2"
max = 11930
