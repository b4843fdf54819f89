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
