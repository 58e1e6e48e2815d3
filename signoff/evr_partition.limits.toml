kind = "block"
kit = "ihp-sg13g2"
cells = 52000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.235]

[[timing.clock]]
name = ["*"]
modes = ["func", "mbist"]
period_ns = 7.843
uncertainty_ns = [0.05, 0.235]

# Outline at RTL freeze: 62% utilization of the frozen synthesized area
# (0.398 mm2 of logic and 0.300 mm2 of memory) is 1.126 mm2.
[[goal]]
figure = "die_area_um2"
max = 1126000
