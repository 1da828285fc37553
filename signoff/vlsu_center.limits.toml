kind = "block"
kit = "asap7"
cells = 23000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at 50% utilization of the frozen RTL (81.81 um square), within 3%
[[goal]]
figure = "die_area_um2"
min = 6490
max = 6890
