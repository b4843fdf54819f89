source [file join [file dirname [info script]] common.tcl]

set view $::env(VIEW)
set stage $::env(STAGE)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

if {$view eq "lef"} {
  load_stage $stage
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  exit
}

if {$view eq "netlist"} {
  load_stage $stage
  remove_fillers
  write_verilog $view_dir/$level.v
  exit
}

# Each corner is written in a session of its own from the parasitics that
# sign-off extracts at that corner, because with several corners loaded
# every view takes the slow corner's clock to output. The clock port's
# driver is left out, or the model counts it into every arc.
load_stage $stage $view
set sdc_for_views 1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
write_timing_model -library_name ${level}_$view -cell_name $level $view_dir/${level}_$view.lib
