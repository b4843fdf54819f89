lassign $argv level out_dir
set sources [lrange $argv 2 end]
# a grade's constraints and RTL defines, from the make include
set sdc_file [expr {[info exists ::env(SYNTH_SDC)] ? $::env(SYNTH_SDC) : "constraints/$level.sdc"}]
set defines [expr {[info exists ::env(SYNTH_DEFINES)] ? $::env(SYNTH_DEFINES) : ""}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_2P_256x32_c2_bm_bist

set_thread_count 4

# libraries, the macro's last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef

# cells left to the layout flow or never placed by logic
# Scan flops are swapped in after the floorplan, so a mapped enable flop would
# collide with the chains.
set_dont_use -quiet {
    sg13g2_IOPad* sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold
    sg13g2_sdf* sg13g2_dfrbp_2
}

# registers as written, for the equivalence and sign-off checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The partitions are hardened apart and stay instances at the top.
if {$level eq "calcorr"} {
    read_rtl -blackbox rxquad
}
foreach define $defines {
    read_rtl -define $define
}
read_rtl -top $level {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$level.v
