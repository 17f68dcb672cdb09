kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_64x256 = 5.0
macro_mw.fakeregfile_128x64 = 2.0

[[timing.clock]]
name = ["clk_x"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.0353]

[[timing.clock]]
name = ["clk_s"]
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.0706]

[[timing.clock]]
name = ["clk_f"]
modes = ["func"]
period_ns = 4.704
uncertainty_ns = [0.008, 0.1412]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["hit_*"]
modes = ["func"]
input_ns = [0.0, 0.85]
output_ns = [0.0, 0.85]

[[timing.port]]
name = ["fill_valid", "fill_header*", "fill_data*"]
modes = ["func"]
input_ns = [0.0, 1.9]

[[timing.port]]
name = ["cl_*"]
modes = ["func"]
output_ns = [0.0, 0.52]

[[timing.port]]
name = ["crd_*"]
modes = ["func"]
input_ns = [0.0, 0.47]

[[goal]]
figure = "bench_throughput_gbps"
min = 108.5

[[goal]]
figure = "bench_hit_latency_cycles"
max = 15

[[goal]]
figure = "bench_credit_latency_cycles"
max = 5
