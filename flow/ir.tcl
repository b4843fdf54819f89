source [file join [file dirname [info script]] common.tcl]

load_stage 8_detail_place typ
read_constraints
estimate_parasitics -placement
set report_dir $result_dir/reports
file mkdir $report_dir

# Until the power-virus activity is read here, every net toggles in half of
# the cycles, which is what full-scale noise drives through the datapath.
# Activity carried from the inputs instead makes XOR trees such as the CRCs
# toggle many times a cycle, far above any workload.
set_power_activity -global -activity 0.5
report_power > $report_dir/power.rpt

# partition power from its own estimate
set block [ord::get_db_block]
if {[info exists partition_master]} {
  set power_file $build_root/$partition_master/pnr/reports/power.rpt
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} [read [open $power_file]] -> partition_power]} {
    fail "no total power in $power_file"
  }
  foreach inst [instances_of $partition_master] {
    set_pdnsim_inst_power -inst [$inst getName] -power $partition_power
  }
}

# sources: the top's taps, each over a square as wide as its stripe
foreach net_name {VDD VSS} volts {1.2 0.0} {
  set sources {}
  set bterm [$block findBTerm $net_name]
  if {[info exists top_strap_layer]} {
    set sources $report_dir/taps_$net_name.txt
    set out [open $sources w]
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        puts $out [format "%.3f, %.3f, %.3f, %.2f" [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [um [expr {([$box yMin] + [$box yMax]) / 2}]] [um [expr {min([$box dx], [$box dy])}]] $volts]
      }
    }
    close $out
    utl::teeFileBegin $report_dir/ir_$net_name.rpt
    analyze_power_grid -net $net_name -vsrc $sources -voltage_file $report_dir/ir_$net_name.csv
    utl::teeFileEnd
  } else {
    utl::teeFileBegin $report_dir/ir_$net_name.rpt
    analyze_power_grid -net $net_name -source_type FULL -voltage_file $report_dir/ir_$net_name.csv
    utl::teeFileEnd
  }
}
