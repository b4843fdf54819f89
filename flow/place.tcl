source [file join [file dirname [info script]] common.tcl]

load_stage 5_pdn
read_constraints
set_layer_limits

# The strip's logic keeps to regions of its bands and ends, which the
# placer would else fill from whichever has room. The regions guide only a
# first pass. Timing-driven placement follows once they are gone. It leaves
# the netlist as it is, so that every repair cell comes from a later stage
# that names its cause.
if {[info exists regions]} {
  source $flow_dir/regions.tcl
  global_placement -density $place_density
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density $place_density
} else {
  global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density
}

check_macros
check_supplies
report_design_area
save_stage 6_global_place
