# hold slack of every endpoint at the fast corner, in the functional mode,
# from the routed database and one SPEF
source [file join [file dirname [info script]] .. flow common.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "12_final"}]
load_stage $stage fast
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
report_checks -path_delay min -format end -group_path_count 100000 -endpoint_path_count 1 -digits 4 > $::env(OUT)
