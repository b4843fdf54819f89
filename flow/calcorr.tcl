# partition views
set partition_master rxquad
set partition_views $build_root/rxquad/views
lappend macro_lefs $partition_views/rxquad.lef
foreach corner {slow typ fast} {
  lappend macro_libs_$corner $partition_views/rxquad_$corner.lib
}

# outline
set outline_rule strip
# The die is fixed at release 1.4's 5,851.20 x 975.24 um (6:1 on the site
# grid), which both grades keep.
set die_width 5851.20
set die_height 975.24
set core_margin 3.6
set min_south_band 100.0
set north_band 40.0
set west_end 100.0
set east_end 450.0
# Each channel must hold a VDD and a VSS strap clear of the partitions,
# because the bands are fed only through the channels and the ends.
set channel 30.0

# partitions and memories
set macro_rule strip
set partition_halo 2.0
set sram_halo_pin_edge 6.0
set sram_halo_back 3.0
set sram_halo_ends 3.0
set hold_strip_width 16.0
set hold_strip_density 30
set link_sram_pattern *link*

# pins
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set pin_pitch_tracks {bottom 4 top 4 left 2 right 2}
set pin_plan {
  {bottom centre {clk_sample}}
  {bottom centre {rst_sample_n adc_ref_data*}}
  {bottom centre {fe_*}}
  {bottom under {adc_rx_data*} rx_data}
  {top under {aligned_data*} aligned_data}
  {right south {clk_link rst_link_n link_*}}
  {left south {tck trst_n tms tdi tdo scan_*}}
}

# grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 4.4
set strap_pitch 37.8
set macro_strap_layer Metal5
set top_strap_layer TopMetal2
set top_strap_width 10.0
set top_strap_pitch 100.0
set centre_strap_width 20.0
set band_strap_width 30.0
set partition_edge_strap 4.0
# The chip's straps are 20 um wide, and a landing stripe adds TopMetal2's
# wide-line spacing on either side of one.
set taps_per_rail 6
set chip_strap_width 20.0
set wide_spacing 5.0
set topvia2_enclosure 0.5
# Bridges reach 30 um under the island strap, keep 5 um from the other
# net's TopMetal1 and 3 um from the partitions.
set bridge_overlap 30.0
set bridge_clearance 5.0
set bridge_partition_gap 3.0
# A bridge carries at most 3 mA at the virus power: the flat IR map of the
# first rebuild from rtl/ (whose bridges filled their bands) gave 2.5 and
# 1.8 mA for the VSS bridges and 2.9 and 2.3 mA for the VDD ones, at the
# crossing under the other net's stripe. At 1.25 times that, a bridge drops
# at most 0.6 mV (0.05% of the supply) along its length; at 105 um that
# takes 13.8 um of TopMetal1, and TopMetal1's current limit of 15 mA/um
# needs 0.25 um. Bars are at most 20 um wide, below the 30 um above which
# the kit asks for slits in TopMetal1.
set bridge_current 3.0
set bridge_drop 0.6
set bridge_min_width 10.0
set bridge_bar_width 20.0

# routing
# The trunks to the far partitions run about 2.5 mm, which on the lower
# layers adds half a nanosecond to the tree.
set max_signal_layer TopMetal1
set min_clock_layer Metal4
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
# The east end of the south band and the channel beside the power SRAM fill
# up at the partition's adjustments, so the top's routes reserve less.
set route_layer_adjustments {Metal2 0.4 Metal3 0.25 Metal4 0.1 Metal5 0.05 TopMetal1 0.05}

# clock tree
# The front-end controls have 4.1 ns of output delay, so their registers
# take an early branch of the sample clock. Routing slows the tree by about
# 0.3 ns more than the short branch, so a lead of 0.15 ns at placement ends
# near 0.3 ns, inside the 0.5 ns that port registers may lie from the mean.
set early_branch_ports {fe_*}
set early_branch_clock clk_sample
set early_branch_lead 0.15
set early_branch_buffer sg13g2_buf_4
set early_branch_buffer_delay 0.2
# The tap's driver takes the branch's wire too. In the 150 MHz grade's first
# trees the tap was a sg13g2_buf_1 with 940 um added, whose 0.79 ns of slew
# made its own subtree 0.58 ns later than the mean at the slow corner.
set early_branch_tap_drive 8
# Leaves are driven by sg13g2_buf_4. Left to pick them after the partition's
# tree changed, the tree builder took 628 sg13g2_buf_2 for the sample clock
# (891 tree cells); with buf_4 it built 615 and the top routed 16,835 cells
# against 17,106.
set cts_leaf_buffer sg13g2_buf_4

# scan
# The TAP and the memory test controller run on the test clock, which the
# tester drives through the TAP's own protocol, so that scan never shifts
# them: they stay off the chains and keep the TAP usable during scan.
set scan_exclude {u_test.u_tap.*}
set scan_exclude_clocks {tck}
# The scan outputs rest at 0 outside scan, as the interface specifies.
set scan_out_gate {sg13g2_and2_1 A B X scan_mode sg13g2_buf_2}

# placement
set regions {
  south {south_band} {rx_sample* ref_sample* u_walsh.* u_ref.* u_power.* u_cfg.*}
  west {west_end} {u_test.u_tap.* u_test.u_mbist.*}
  east {east_end} {u_link.* u_readout.* u_mbist.* u_test.u_fifo_clock.*}
  north {north_band} {aligned_data*}
}
set place_density 0.62
# The layout extracts at nominal RC, and the slow corner's wires carry 12% more
# capacitance, which on the paths across the strip is worth about 0.5 ns.
set setup_margin 0.5
# That margin already stands for the slow corner's wires, so a stage that
# meets it is left alone: repair there only traded buffers for area.
set setup_repair_always 0

# partition clock feeds
# The partitions' clock pins are fed by chains of their own after the tree
# (Clock tree). Chains of sg13g2_buf_8 every 300 um took 0.13 ns a buffer
# and brought the far partitions 0.45 ns after the top's mean; drive 16
# every 600 um takes 0.16 to 0.17 ns a buffer at the slow corner.
set partition_clock_hop 600.0
set partition_clock_buffer sg13g2_buf_16
set partition_clock_hop_delay 0.17
# The far partitions lie up to 2.3 mm from the root, and their chains may
# bring them in up to this much after the top's mean.
set partition_clock_late_max 0.35
# Routing slowed the top's tree by 0.50 to 0.57 ns from the estimate after
# it, and the chains by 0.05 to 0.25 ns, so that the partitions' registers
# came in 0.3 to 0.4 ns ahead of the top's (skew 0.644 and 0.692 ns at the
# slow corner), so the pins are aimed this much later than the estimate.
set partition_clock_routing_lag 0.35
# A feed deep in the tree takes the tree's own slowing by routing: chains
# fed at 1.0 to 1.3 ns of the 150 MHz tree came in up to 0.47 ns later than
# their estimate, those fed at 0.4 ns or less 0.03 to 0.16 ns.
set partition_clock_feed_latest 0.45
set partition_clock_pin clk_sample
set partition_delay_buffer sg13g2_buf_8
set partition_delay_buffers_max 12
set partition_delay_slew_max 0.3

# routed setup repair
# With the partitions fed after the tree, the 150 MHz top's reset of
# u_rxquad0 (g_reset[0].u_reset_rxquad.held_n through an or2_1 and eight
# rebuffering inverters at up to 0.53 ns of slew) met setup by 0.043 ns at
# sign-off with the partition's view and missed by 0.082 ns flat. The
# layout's own routed extraction, at nominal RC, read 0.334 ns on it. The
# routed layout repairs paths under 0.55 ns by that extraction, which leaves
# room for the 0.29 ns of the slow corner's wires and the 0.125 ns that flat
# timing read below the view.
set eco_setup_margin 0.55

# routed design-rule repair
# The sign-off's slow corner put long nets over the 0.75 ns slew limit where
# the layout's own extraction had them under it: in the 150 MHz grade's
# first layout nets into the east end at 0.76 to 0.87 ns, and with the clock
# gates at 135 MHz a repair buffer's input at 0.837 ns and u_rxquad2/scan_mode
# at 0.82 ns. The repair on the routed layout keeps a fifth of the limit in
# hand. Kept at every stage, that margin buffered the cross-die paths again
# and took the 150 MHz top's setup slack from +0.31 to +0.08 ns, and a
# length limit of 1 mm put sg13g2_buf_1 on the readout FIFO's paths
# (-0.10 ns).
set eco_slew_margin 20

# hold repair
# As in the partition, the top's view counts port hold from the midpoint of
# its shortest and longest clock paths, earlier than the mean arrival that
# the repair counts from, and at 0.08 ns adc_rx_data[69] came out 0.007 ns
# short of its hold budget in the view at the fast corner.
set hold_margin 0.13
set eco_hold_margin 0.13
# With the partitions fed after the tree the view's midpoint lay further
# ahead of the mean, and adc_rx_data came out 0.064 ns short of its hold
# budget at the fast corner. The sample inputs take 0.12 ns more.
set port_hold_margin 0.12
set port_hold_clock clk_sample
set port_hold_ports {adc_rx_data* adc_ref_data*}
# The flat check times each corner in a session of its own, whose reference
# register at the fast corner's mean arrival came about 0.14 ns later than the
# repair's, and aligned_data[46], on the tree's earliest branch, was 0.002 ns
# short there. The realigned outputs take 0.15 ns more.
set port_hold_output_margin 0.15
set port_hold_outputs {aligned_data*}
