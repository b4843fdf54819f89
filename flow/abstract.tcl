source [file join [file dirname [info script]] common.tcl]

set view $::env(VIEW)
set view_dir build/$level/views
file mkdir $view_dir

if {$view eq "lef"} {
  load_stage 12_final
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  exit
}

if {$view eq "netlist"} {
  load_stage 12_final
  remove_fillers
  write_verilog $view_dir/$level.v
  extract_parasitics -ext_model_file $rc_rules
  write_spef $view_dir/$level.spef
  exit
}

# Each corner is written in a session of its own, because with several
# loaded every view takes the slow corner's clock to output. The clock
# port's driver is left out, or the model counts it into every arc.
load_stage 12_final $view
set sdc_for_views 1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $view_dir/$level.spef
write_timing_model -library_name ${level}_$view -cell_name $level $view_dir/${level}_$view.lib
