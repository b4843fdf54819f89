# hold repair
# As in the partition, the top's view counts port hold from the midpoint of
# its shortest and longest clock paths, earlier than the mean arrival that
# the repair counts from, and at 0.08 ns adc_rx_data[69] came out 0.007 ns
# short of its hold budget in the view at the fast corner.
set hold_margin 0.13
set eco_hold_margin 0.13
