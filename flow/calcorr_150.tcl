# routed design-rule repair
# The first layout at 6.666 ns left long nets into the east end (readout
# sequencing, and a configuration word to u_rxquad3) at 0.76 to 0.87 ns of
# slew at the sign-off's slow corner, against 0.75 ns, where the layout's own
# extraction had them under the limit. The repair on the routed layout keeps
# a fifth of the limit in hand. Kept at every stage, that margin buffered the
# cross-die paths again and took the top's setup slack from +0.31 to
# +0.08 ns, and a length limit of 1 mm put sg13g2_buf_1 on the readout FIFO's
# paths (-0.10 ns).
set eco_slew_margin 20

# hold repair
# As in the partition, the top's view counts port hold from the midpoint of
# its shortest and longest clock paths, earlier than the mean arrival that
# the repair counts from, and at 0.08 ns adc_rx_data[69] came out 0.007 ns
# short of its hold budget in the view at the fast corner.
set hold_margin 0.13
set eco_hold_margin 0.13
