kind = "block"
kit = "asap7"

# derivative at one column per pass: about 36,000 cells, the planned 50,000 scaled by the first
# synthesis (29,373 cells at C = 1 against 40,581 at C = 2); twice that, since synthesis settings
# alone move the count by half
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
