set ir_dir $::env(IR_DIR)
set flat_dir $::env(IR_FLAT_DIR)
set sources_dir [expr {[info exists ::env(IR_SOURCES_DIR)] ? $::env(IR_SOURCES_DIR) : $flat_dir}]
set out_dir [expr {[info exists ::env(IR_OUT_DIR)] ? $::env(IR_OUT_DIR) : $flat_dir}]
file mkdir $out_dir
set_thread_count 4

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# flat layout of both levels
# The layouts name the flow platform's via rules, which the kit's technology
# LEF lacks, so the platform's technology is read as the layouts were made.
set platform_lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform_lef_dir/sg13g2_tech.lef
read_lef $platform_lef_dir/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $flat_dir/probe.lef
read_def $flat_dir/flat.def
set block [ord::get_db_block]

# layer resistances
set kit_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set input [open $kit_lef r]
set layer_name ""
set restored {}
while {[gets $input line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer_name $name
  } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer_name} {
    set layer_name ""
  } elseif {$layer_name ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value]} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer ne "NULL"} {
      lappend restored $layer_name [list [$layer getResistance] $value]
      $layer setResistance $value
    }
  }
}
close $input
foreach name {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
  if {![dict exists $restored $name]} {
    fail "$kit_lef gives no resistance for $name"
  }
}

# per-instance virus power
# Each level's own timer session gave its cells' powers on its own SAIF, a
# column for each partition copy. The probes at the landings draw nothing.
proc read_table {file} {
  set input [open $file r]
  set heading [split [gets $input] \t]
  set rows [dict create]
  while {[gets $input line] >= 0} {
    set fields [split $line \t]
    dict set rows [lindex $fields 0] [lrange $fields 1 end]
  }
  close $input
  return [list $heading $rows]
}

lassign [read_table $ir_dir/calcorr_power.tsv] top_heading top_powers
lassign [read_table $ir_dir/rxquad_power.tsv] partition_heading partition_powers
set total 0.0
set count 0
set input [open $flat_dir/names.tsv r]
gets $input
while {[gets $input line] >= 0} {
  lassign [split $line \t] flat level copy name
  if {$level eq "calcorr"} {
    set column [lsearch -exact $top_heading top]
    set table $top_powers
  } else {
    set column [lsearch -exact $partition_heading $copy]
    set table $partition_powers
  }
  if {$column < 2 || ![dict exists $table $name]} {
    fail "no virus power for $name of $level[expr {$copy eq "-" ? "" : " in $copy"}]"
  }
  set watts [lindex [dict get $table $name] [expr {$column - 1}]]
  set_pdnsim_inst_power -inst $flat -power $watts
  set total [expr {$total + $watts}]
  incr count
}
close $input
foreach inst [$block getInsts] {
  if {[string match ir_probe_* [[$inst getMaster] getName]]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  } else {
    incr count -1
  }
}
if {$count != 0} {
  fail "the flat layout and its name map differ by $count instances"
}

# instance places for the maps
set output [open $out_dir/places.tsv w]
puts $output "flat\tx0\ty0\tx1\ty1"
set scale [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $output [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" [$inst getName] [expr {[$box xMin] / $scale}] \
    [expr {[$box yMin] / $scale}] [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
}
close $output

# IR drop of each rail
set summary [open $out_dir/solve.tsv w]
puts $summary "power_W\t[format %.6e $total]"
set die [$block getDieArea]
puts $summary [format "die\t%.3f\t%.3f\t%.3f\t%.3f" [expr {[$die xMin] / $scale}] [expr {[$die yMin] / $scale}] \
  [expr {[$die xMax] / $scale}] [expr {[$die yMax] / $scale}]]
dict for {name values} $restored {
  puts $summary "resistance\t$name\t[join $values \t]"
}
foreach {net_name volts} {VDD 1.2 VSS 0.0} {
  set sources $sources_dir/sources_$net_name.txt
  if {![file readable $sources]} {
    fail "cannot read $sources"
  }
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  set report $out_dir/$net_name.rpt
  utl::teeFileBegin $report
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $out_dir/${net_name}_voltage.csv \
    -enable_em -em_outfile $out_dir/${net_name}_current.csv
  utl::teeFileEnd
  set input [open $report]
  set text [read $input]
  close $input
  if {![regexp {Worstcase IR drop\s*:\s*(\S+) V} $text -> worst] || ![regexp {Total power\s*:\s*(\S+) W} $text -> solved]} {
    fail "cannot read the IR report $report"
  }
  if {abs($solved / $total - 1.0) > 0.01} {
    fail [format "the solve of %s takes %.3f mW, against %.3f mW set" $net_name [expr {$solved * 1e3}] [expr {$total * 1e3}]]
  }
  puts $summary "${net_name}_worst_V\t$worst"
  puts $summary "${net_name}_sources\t$sources"
}
close $summary

puts [format "PASS: flat map of both levels at %.3f mW" [expr {$total * 1e3}]]
