kind = "block"
kit = "ihp-sg13g2"
cells = 46000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["axi_clk*"]
modes = ["func", "mbist"]
period_ns = 15.686
uncertainty_ns = [0.05, 0.235]

[[timing.clock]]
name = ["axi_clk*"]
modes = ["shift"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.235]
optional = true

[[timing.clock]]
name = ["jtag_tck"]
modes = ["func", "shift", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.235]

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

[[timing.port]]
name = ["hit*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["event_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]

[[timing.port]]
name = ["jtag_*"]
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_cassette_hits_per_kcycle"
min = 500

# Outline at RTL freeze: the die within the chip's 7 mm2 allotment
[[goal]]
figure = "die_area_um2"
max = 7000000
