source [file join [file dirname [info script]] common.tcl]

load_stage 7_scan_stitch
read_constraints
set_layer_limits

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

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
