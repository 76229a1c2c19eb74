# Bellbird-DWC depthwise convolution engine: limits from the specification
kind = "block"
kit = "asap7"

# planned size ceiling: twice the estimate of about 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_256x256 = 10.0
macro_mw.fakeram7_256x32 = 1.5

# core and register clocks, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# both clocks shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# register port, 1.8 ns each way on reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# kernel input
[[timing.port]]
name = ["krn_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# activation input, result output and the rest
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan shift: half the shift period each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained throughput at H = 2
[[goal]]
figure = "bench_row_cycles_k7"
max = 420

[[goal]]
figure = "bench_row_cycles_k31"
max = 4400

# outline at RTL freeze: 195.050 x 150.685 um from 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 29392
