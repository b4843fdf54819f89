source [file join [file dirname [info script]] common.tcl]

load_stage 7_scan_stitch
read_constraints
set_layer_limits

# constants
share_ties

# repair
# Every port that switches gets a buffer of its own, so that its slew and
# load do not depend on the logic behind it.
estimate_parasitics -placement
buffer_ports

# Later repairs would rebuffer a port's net and drop its buffer, so the nets
# between the ports and their buffers are held.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 1} {
    set_dont_touch [$net getName]
  }
}
repair_drv
repair_setup $setup_margin

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_macros
check_supplies
report_design_area
save_stage 8_detail_place
write_def $result_dir/8_detail_place.def
