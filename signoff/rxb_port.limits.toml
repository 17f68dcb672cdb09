kind = "block"
kit = "asap7"
cells = 44000
related_clocks = [["clk_x", "clk_s", "clk_f"]]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# partition outline, fixed at RTL freeze: 139.86 x 69.93 um, from 52% starting utilization at 2:1
[[goal]]
figure = "die_area_um2"
min = 9780.0
max = 9781.0
