if {![info exists sdc_mode]} {
    set sdc_mode func
}

# sample clock
if {$sdc_mode eq "shift"} {
    set sample_period 40.0
} else {
    # 7.407 ns (135 MHz), unless a grade's constraints set their own period first
    set sample_period [expr {[info exists grade_sample_period] ? $grade_sample_period : 7.407}]
}
create_clock -name clk_sample -period $sample_period [get_ports clk_sample]
set_clock_uncertainty -setup 0.22 [get_clocks clk_sample]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sample]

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
# A timing view is written without the clock's driver, which the model would
# otherwise count into every arc.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
if {![info exists sdc_for_views] || !$sdc_for_views} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk_sample]
}

# loads
# aligned_data goes to the top's north band register beside the pins: 1.5 fF of
# flop input and 100 um of wire at 0.173 fF/um. Every other output may run 1 mm to
# the next top register or repeater (5 fF), or across a channel to a neighbour.
set_load 0.020 [get_ports aligned_data*]
set_load 0.180 [get_ports {req_*_out rsp_*_out bist_done bist_fail* scan_out*}]

set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_sample]

# boundary budget
# Each port has a register beside its pin, and each path across the boundary joins
# it to a top or neighbour register over up to 1 mm of repeated wire. At the slow
# corner with 5% derates the outer side takes about 1.9 ns (clock to output 0.5 ns,
# wire 0.7 ns, skew across the hierarchy 0.7 ns) and the inner side about 0.7 ns
# (port buffer and setup, or clock to output and port buffer). With 60% of the
# period outside, either side keeps 2 to 2.5 ns spare at 7.407 ns.
set boundary [expr {0.6 * $sample_period}]

# south band: samples, reference, controls, configuration, resets
set south [get_ports {rst_sample_n rst_bist_n part_id* rx_data* ref_q* ctl_* cfg_*}]
set_input_delay {*}$outside -max $boundary $south
set_input_delay {*}$outside -min 0.0 $south

# north band: realigned samples
set_output_delay {*}$outside -max $boundary [get_ports aligned_data*]
set_output_delay {*}$outside -min 0.0 [get_ports aligned_data*]

# request and response chains
set chain_in [get_ports {req_*_in rsp_*_in}]
set chain_out [get_ports {req_*_out rsp_*_out}]
set_input_delay {*}$outside -max $boundary $chain_in
set_input_delay {*}$outside -min 0.0 $chain_in
set_output_delay {*}$outside -max $boundary $chain_out
set_output_delay {*}$outside -min 0.0 $chain_out

# march engine
set_input_delay {*}$outside -max $boundary [get_ports bist_run]
set_input_delay {*}$outside -min 0.0 [get_ports bist_run]
set_output_delay {*}$outside -max $boundary [get_ports {bist_done bist_fail*}]
set_output_delay {*}$outside -min 0.0 [get_ports {bist_done bist_fail*}]

# scan
set_input_delay {*}$outside -max $boundary [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$outside -max $boundary [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
