kind = "block"
kit = "ihp-sg13g2"

# planned size: twice the estimate of 13,000 top-level cells, partitions excluded
cells = 26000

# 2% at 1.25 times the power-virus power is 1.6% at that power, because static drop
# is linear in current; the top level takes 1.0 of it and each partition 0.6
[limits]
ir_drop_pct = 1.0

# Each rail enters at six TopMetal2 taps, on the centreline (y = 487.62 um) where
# the chip's strap pairs cross the strip north to south at x = (2k + 1) W / 12 of
# the 5,851.20 um die: VDD 20 um west and VSS 20 um east of each crossing.
[power]
sources.VDD = [["TopMetal2", 467.60, 487.62], ["TopMetal2", 1442.80, 487.62], ["TopMetal2", 2418.00, 487.62], ["TopMetal2", 3393.20, 487.62], ["TopMetal2", 4368.40, 487.62], ["TopMetal2", 5343.60, 487.62]]
sources.VSS = [["TopMetal2", 507.60, 487.62], ["TopMetal2", 1482.80, 487.62], ["TopMetal2", 2458.00, 487.62], ["TopMetal2", 3433.20, 487.62], ["TopMetal2", 4408.40, 487.62], ["TopMetal2", 5383.60, 487.62]]

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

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

# link clock
[[timing.clock]]
name = "clk_link"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_link"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# test clock
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

# samples in, realigned streams out
[[timing.port]]
name = "adc_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "aligned_*"
modes = ["func", "bist"]
output_ns = [0.0, 3.3]

# front-end controls
[[timing.port]]
name = "fe_*"
modes = ["func", "bist"]
output_ns = [0.0, 4.1]

# link
[[timing.port]]
name = "link_*"
modes = ["func", "bist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# throughput: every Walsh cycle of the sustained run delivered whole, correct and in time
[[goal]]
figure = "bench_walsh_delivered_pct"
min = 100

# outline at RTL freeze: partitions of 1,294.08 x 824.04 um at 52% utilization,
# and a 6:1 die of 5,851.20 x 975.24 um around them
[[goal]]
figure = "die_area_um2"
max = 5706400
