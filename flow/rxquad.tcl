# outline
# The partition's outline is fixed at release 1.4's, which the 135 MHz grade's
# cells filled to 52% beside the memories (core 1,286.40 x 816.48 um). Both
# grades keep it, so that the top keeps its partition places and pins; the
# floorplan reports the utilization that results and stops above 56%.
set outline_rule columns
set utilization 0.52
set max_utilization 0.56
set die_width 1294.08
set die_height 824.04
set core_margin 3.6
set slices 4

# receiver memories
set macro_rule receiver_columns
set sram_halo_pin_edge 6.0
set sram_halo_back 3.0
set sram_halo_ends 3.0

# Cells may stand along a memory's pin edge, but only at low density, so that
# hold buffers for its inputs still fit after the clock tree.
set hold_strip_width 16.0
set hold_strip_density 30

# narrowest logic column
set min_logic_column 120.0

# pins: edge, where along it, and the ports
# The chains' east and west pins come in the same order from the south, so
# that each meets its neighbour's across a channel without a jog.
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set pin_pitch_tracks {bottom 4 top 4 left 2 right 2}
set pin_plan {
  {bottom centre {clk_sample}}
  {bottom centre {rst_sample_n rst_bist_n part_id* ref_q* ctl_*}}
  {bottom centre {cfg_we cfg_addr* cfg_data*}}
  {bottom slice {rx_data*}}
  {top slice {aligned_data*}}
  {right south {req_valid_in req_rx_in* req_addr_in* rsp_valid_out rsp_data_out* scan_out*}}
  {left south {req_valid_out req_rx_out* req_addr_out* rsp_valid_in rsp_data_in* scan_in*}}
  {left south {bist_* scan_en scan_mode}}
}

# grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 4.4
set strap_pitch 37.8
set macro_strap_layer Metal5

# scan
set scan_exclude {}

# placement
set place_density 0.62
set setup_margin 0.05

# clock tree
# The leaves are driven by sg13g2_buf_4. Left to pick them, the tree builder
# took sg13g2_buf_16 for 206 of its 452 leaves wherever the rows had room
# (a placement with other tie cells was enough), which raised the
# partition's clock power at sign-off from 6.3 to 10.6 mW for 0.1 ns less
# latency. With buf_4 the tree had 482 cells and 97 ps of slew at the
# registers.
set cts_leaf_buffer sg13g2_buf_4
# Each SRAM is clocked from a buffer of its own four drivers up the tree (a
# net of the first levels, which then drives eight pins). Routed, against
# SRAMs on leaves of the tree: hold delay cells 418 to 238 and routed cells
# 19,521 to 19,186, with the layout's own setup slack +0.653 ns and hold
# +0.116 ns. Three drivers up gave 376 hold cells; five gave the same tap
# as four.
set sram_clock_levels 4
set sram_clock_buffer sg13g2_buf_8

# hold repair
# The partition's timing view counts port hold from the midpoint of its
# shortest and longest clock paths, which at the fast corner lies 0.078 ns
# before the mean arrival that the constraints and the repair count from.
# At a margin of 0.08 ns the first layout at 6.666 ns left five input groups
# 0.005 to 0.023 ns short of their hold budget in the view at the fast corner
# (rx_data, cfg_data, req_valid_in, req_addr_in, req_rx_in), and with the
# clock gates the 135 MHz layout left seven up to 0.010 ns short. A margin of
# 0.13 ns keeps the view's port hold margin at release 1.4's 0.026 ns or more.
set hold_margin 0.13
set eco_hold_margin 0.13
# With the gates the midpoint lay further ahead: at 0.13 ns the 135 MHz
# grade's fast view gave rx_data[4] no margin at all and the 150 MHz grade's
# req_rx_in[3] 0.009 ns (run release-2.1). The inputs alone take 0.04 ns
# more, which the scan shift paths inside do not need.
set port_hold_margin 0.04
set port_hold_clock clk_sample

# the top aligns the partition's registers by their mean latency
set register_latency_clock clk_sample
