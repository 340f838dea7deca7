kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static drop analysis
[power]
macro_mw.fakeregfile_128x64 = 4.0
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_128x64 = 3.0

# functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# scan shift
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# carrier recovery, abutting
[[timing.port]]
name = ["cr_*"]
modes = ["func"]
input_ns = [0.0, 0.355]

# management fabric across the die
[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# clock pins, each driven by the last buffer of the chip's clock tree
[[timing.port]]
name = ["clk_core", "pclk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# one decimated sample per port, with its full lag update
[[goal]]
figure = "bench_cycles_per_sample"
max = 128

# outline fixed at RTL freeze: 4:1 die from 54% starting utilization at
# the first synthesis of pvm_l8, 312.12 x 78.03 um
[[goal]]
figure = "die_area_um2"
min = 24352
max = 24357
