# hold repair
# The partition's timing view counts port hold from the midpoint of its
# shortest and longest clock paths, which at the fast corner lies 0.078 ns
# before the mean arrival that the constraints and the repair count from.
# At a margin of 0.08 ns the first layout at 6.666 ns left five input groups
# 0.005 to 0.023 ns short of their hold budget in the view at the fast corner
# (rx_data, cfg_data, req_valid_in, req_addr_in, req_rx_in). A margin of
# 0.13 ns keeps the view's port hold margin at release 1.4's 0.026 ns or more.
set hold_margin 0.13
set eco_hold_margin 0.13
