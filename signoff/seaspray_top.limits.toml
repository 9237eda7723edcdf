# SEASPRAY-CGR top level: the specification's limits
kind = "block"
kit = "asap7"

# planned size of the top's own logic: twice the estimate of 18,000 cells
cells = 36000

[limits]
# the 3% static drop is shared: 2% at the top, 1% in the tile
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power assumed for analysis
[power]
macro_mw = { fakeram_256x128 = 2.5, fakeram7_256x256 = 4.0, fakeregfile_128x64 = 1.5 }

# compute clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# fabric clock
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# slope stream, west edge
[[timing.port]]
name = ["slope_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# layer estimates, east edge
[[timing.port]]
name = ["est_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# frame start and done, south edge
[[timing.port]]
name = ["frame_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# AHB-Lite slave on the fabric clock, south edge
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hmastlock", "hready", "hwdata*", "hreadyout", "hresp", "hrdata*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# throughput: 4,000 cycles an iteration and 40,000 a frame at four lanes, scaling inversely with the lanes
[[goal]]
figure = "bench_lanes"
min = 3
max = 5

[[goal]]
figure = "iteration_lane_cycles"
value = "bench_iteration_cycles * bench_lanes"
max = 16000

[[goal]]
figure = "frame_lane_cycles"
value = "bench_frame_cycles * bench_lanes"
max = 160000
