if {![info exists sdc_mode]} {
    set sdc_mode func
}

# clocks
if {$sdc_mode eq "shift"} {
    set sample_period 40.0
    set link_period 40.0
} else {
    # 7.407 ns (135 MHz), unless a grade's constraints set their own period first
    set sample_period [expr {[info exists grade_sample_period] ? $grade_sample_period : 7.407}]
    set link_period 20.0
}
set test_period 50.0
create_clock -name clk_sample -period $sample_period [get_ports clk_sample]
create_clock -name clk_link -period $link_period [get_ports clk_link]
create_clock -name tck -period $test_period [get_ports tck]

# readout fifo read clock
set fifo_clock_select u_test.u_fifo_clock.u_mux/S
set fifo_clock_out u_test.u_fifo_clock.u_mux/X
if {$sdc_mode eq "bist"} {
    # MBIST switches the FIFO's read port to clk_sample. The select comes from a
    # register in the test unit, so it is held on that inner pin.
    set_case_analysis 1 [get_pins $fifo_clock_select]
    # A combinational generated clock names the read port's clock, and its
    # latency is traced from clk_sample through the gate and the mux alone.
    create_generated_clock -name clk_fifo_rd -combinational -source [get_ports clk_sample] [get_pins $fifo_clock_out]
} elseif {$sdc_mode eq "func"} {
    # Outside MBIST the FIFO reads on clk_link. The select register's value is a
    # mode, held on its inner pin. In shift mode scan_mode holds the select.
    set_case_analysis 0 [get_pins $fifo_clock_select]
}

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan controls
# Shift mode holds both controls high. Functional and BIST timing hold scan_mode
# low but leave scan_en free, so that the layout also repairs hold on the shift paths.
if {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports {scan_en scan_mode}]
} else {
    set_case_analysis 0 [get_ports scan_mode]
}

# drivers
# A timing view is written without the clock ports' driver, which the model would
# otherwise count into every arc.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
if {![info exists sdc_for_views] || !$sdc_for_views} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_sample clk_link tck}]
}

# loads
# aligned_data and fe_ go to abutting neighbours: a port buffer (5 fF) behind up to
# 200 um of wire at 0.173 fF/um. Link and test outputs may run 1 mm before the
# first cell outside.
set_load 0.040 [get_ports {aligned_data* fe_*}]
set_load 0.180 [get_ports {link_in_ready link_out_* tdo scan_out*}]

set_max_fanout 8 [current_design]

# Crossings and resets run up to the length of the strip. A transition limit
# makes repair buffer those wires with cells strong enough that the slow
# corner's wire capacitance moves them little.
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl
set sample [at_mean_arrival clk_sample]
set link [at_mean_arrival clk_link]
set test [at_mean_arrival tck]

# samples in
set_input_delay {*}$sample -max 3.0 [get_ports adc_*]
set_input_delay {*}$sample -min 0.0 [get_ports adc_*]

# realigned samples out
set_output_delay {*}$sample -max 3.3 [get_ports aligned_*]
set_output_delay {*}$sample -min 0.0 [get_ports aligned_*]

# front-end controls
set_output_delay {*}$sample -max 4.1 [get_ports fe_*]
set_output_delay {*}$sample -min 0.0 [get_ports fe_*]

# link
set link_inputs [get_ports {link_in_data* link_in_valid link_out_ready}]
set link_outputs [get_ports {link_in_ready link_out_data* link_out_valid}]
set_input_delay {*}$link -max 10.0 $link_inputs
set_input_delay {*}$link -min 0.0 $link_inputs
set_output_delay {*}$link -max 10.0 $link_outputs
set_output_delay {*}$link -min 0.0 $link_outputs

# test access port
# The tester drives tms and tdi from the falling edge of tck and samples tdo at
# the rising edge.
set_input_delay {*}$test -clock_fall -max 5.0 [get_ports {tms tdi}]
set_input_delay {*}$test -clock_fall -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$test -max 10.0 [get_ports tdo]
set_output_delay {*}$test -min 0.0 [get_ports tdo]

# scan
# The tester takes 30% of a shift cycle. The same share applies in every mode,
# so that the free scan_en and the chains are timed at speed as well.
set scan_budget [expr {0.3 * $sample_period}]
set_input_delay {*}$sample -max $scan_budget [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$sample -min 0.0 [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$sample -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$sample -min 0.0 [get_ports scan_out*]

# scan_en switches only between the tester's shift pulses, 40 ns apart, so
# its paths into the link domain are bounded by a link period. As a crossing
# from clk_sample, its bound would also count the sample clock's latency to
# the reference register, which the tester's scan_en does not follow.
if {$sdc_mode ne "shift"} {
    set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_link] $link_period
}

# asynchronous resets
# A reset asserts without a clock and is released by a synchronizer of its own
# domain, so its port has no input delay. The bound brings the assertion to every
# synchronizer within one cycle of that domain's clock.
set_max_delay -ignore_clock_latency -from [get_ports rst_sample_n] $sample_period
set_max_delay -ignore_clock_latency -from [get_ports rst_link_n] $link_period
set_max_delay -ignore_clock_latency -from [get_ports trst_n] $test_period

# clock crossings
# Every crossing passes a synchronizer, a Gray-coded pointer or held data, so
# only its delay is bounded, to the faster clock's period: a pointer or word then
# settles before the far side can sample it twice. Hold between the clocks has no
# meaning and is cut. In shift mode the tester pulses both functional clocks
# together and the chains pass between them through lockup latches, so they are
# timed as one clock there.
proc bound_crossing {launch capture limit} {
    set_max_delay -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture] $limit
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
if {$sdc_mode ne "shift"} {
    bound_crossing clk_sample clk_link $sample_period
    bound_crossing clk_link clk_sample $sample_period
}
if {$sdc_mode eq "bist"} {
    bound_crossing clk_fifo_rd clk_link $sample_period
    bound_crossing clk_link clk_fifo_rd $sample_period
}
bound_crossing tck clk_sample $sample_period
bound_crossing clk_sample tck $sample_period
bound_crossing tck clk_link $link_period
bound_crossing clk_link tck $link_period
