source [file join [file dirname [info script]] common.tcl]

set mode $::env(MODE)
set sdc_out $::env(SDC_OUT)
set spef_dir $::env(SPEF_DIR)
set constraints constraints/$level$grade_suffix.sdc
if {$mode ne "func"} {
  set constraints constraints/$level${grade_suffix}_$mode.sdc
}

# The port delays count from the mean clock arrival at the registers, which
# needs the routed tree and its parasitics before the constraints are read.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "12_final"}]
load_stage $stage $repair_corners
foreach corner $repair_corners {
  read_spef -corner $corner $spef_dir/${level}_$corner.spef
}
set ::clock_tree_built 1
read_constraints $mode $constraints
set_propagated_clock [all_clocks]
write_sdc -digits 4 $sdc_out

# Every object of the written file must exist in the routed netlist.
read_constraints $mode $sdc_out
