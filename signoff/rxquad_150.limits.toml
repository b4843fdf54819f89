kind = "block"
kit = "ihp-sg13g2"

# planned size: twice the estimate of 18,000 cells for one four-receiver partition
cells = 36000

# the partition's share of the 1.6% that the top level and partition drops may add up to
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# sample clock of the 150 MHz grade
[[timing.clock]]
name = "clk_sample"
modes = ["func", "bist"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_sample"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]
