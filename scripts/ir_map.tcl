source [file join [file dirname [info script]] .. flow common.tcl]

set ir_dir $::env(IR_DIR)
set activity_dir $::env(IR_ACTIVITY_DIR)
file mkdir $ir_dir

# routed layout at the typical corner
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "12_final"}]
load_stage $stage typ
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $result_dir/$stage.spef

# layer resistances
# The routing estimates store their per-length wire values in the technology
# as sheet resistances, ten times the kit's on Metal1 and a tenth of it on the
# vias, so the grid takes the kit's sheet and cut resistances again.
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

# virus powers of the flat run
set virus [dict create]
set input [open $activity_dir/power.tsv r]
gets $input
while {[gets $input line] >= 0} {
  set fields [split $line \t]
  dict set virus [lindex $fields 0] [lrange $fields 1 end]
}
close $input
foreach key {top busiest} {
  if {![dict exists $virus $key]} {
    fail "$activity_dir/power.tsv gives no $key power"
  }
}
set busiest [lindex [dict get $virus busiest] 0]

# activity of the window
read_saif -scope $level $activity_dir/$level.saif.gz
set partition_insts [expr {[info exists partition_master] ? [instances_of $partition_master] : {}}]
set partition_names [lmap inst $partition_insts {$inst getName}]
set own_power 0.0
set missing 0
foreach cell [get_cells *] {
  if {[get_name $cell] in $partition_names} {
    continue
  }
  set own_power [expr {$own_power + [lindex [sta::instance_power $cell [sta::cmd_corner]] 3]}]
  foreach pin [get_pins -of_objects $cell] {
    if {[lindex [get_property $pin activity] 2] ni {saif clock}} {
      incr missing
    }
  }
}
if {$missing > 0} {
  fail "$missing pins of $level take no activity from $activity_dir/$level.saif.gz"
}

# The flat run's figure is the window's energy over its length. The timer
# shares a cell's internal power among its inputs in proportion to their
# activity, which is not linear in the window's average, so the cells draw up
# to 2% more here.
set expected [lindex [dict get $virus [expr {$level eq "calcorr" ? "top" : "busiest"}]] end]
if {abs($own_power / $expected - 1.0) > 0.03} {
  fail [format "the cells of %s draw %.3f mW on the activity read, against %.3f mW in the flat run" \
    $level [expr {$own_power * 1e3}] [expr {$expected * 1e3}]]
}

# partitions as macros, each at its own virus power
set total_power $own_power
foreach inst $partition_insts {
  set name [$inst getName]
  if {![dict exists $virus $name]} {
    fail "no virus power for $name"
  }
  set watts [lindex [dict get $virus $name] end]
  set_pdnsim_inst_power -inst $name -power $watts
  set total_power [expr {$total_power + $watts}]
}

# sources
# The top is fed at its supply pins. The partition is fed where the top's
# TopMetal2 straps land on its TopMetal1 pins, found over the busiest copy.
proc write_taps {net_name volts file} {
  set bterm [$::block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    fail "no supply pin $net_name"
  }
  set output [open $file w]
  set count 0
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $output [format "%.3f, %.3f, %.3f, %.2f" [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [um [expr {([$box yMin] + [$box yMax]) / 2}]] [um [expr {min([$box dx], [$box dy])}]] $volts]
      incr count
    }
  }
  close $output
  return $count
}

proc write_landings {inst net_name volts file} {
  if {[$inst getOrient] ne "R0"} {
    fail "[$inst getName] is placed [$inst getOrient], and only upright partitions are mapped"
  }
  lassign [$inst getLocation] origin_x origin_y
  set pins {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getName] ne $net_name} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
          lappend pins [list [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
            [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
        }
      }
    }
  }
  set straps {}
  set vias {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getTopLayer] getName] eq "TopMetal2"} {
          lappend vias [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      } elseif {[[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set output [open $file w]
  set count 0
  foreach pin $pins {
    lassign $pin pin_x0 pin_y0 pin_x1 pin_y1
    foreach strap $straps {
      lassign $strap strap_x0 strap_y0 strap_x1 strap_y1
      set x0 [expr {max($pin_x0, $strap_x0)}]
      set y0 [expr {max($pin_y0, $strap_y0)}]
      set x1 [expr {min($pin_x1, $strap_x1)}]
      set y1 [expr {min($pin_y1, $strap_y1)}]
      if {$x0 >= $x1 || $y0 >= $y1} {
        continue
      }
      set joined 0
      foreach via $vias {
        lassign $via x y
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set joined 1
          break
        }
      }
      if {$joined} {
        puts $output [format "%.3f, %.3f, %.3f, %.2f" [um [expr {($x0 + $x1) / 2 - $origin_x}]] \
          [um [expr {($y0 + $y1) / 2 - $origin_y}]] [um [expr {min($x1 - $x0, $y1 - $y0)}]] $volts]
        incr count
      }
    }
  }
  close $output
  return $count
}

set rails {VDD 1.2 VSS 0.0}
foreach {net_name volts} $rails {
  set sources $ir_dir/${level}_sources_$net_name.txt
  if {$level eq "calcorr"} {
    set count [write_taps $net_name $volts $sources]
    if {$count != 6} {
      fail "$net_name has $count supply pins, not the six taps"
    }
    set landings [write_landings [$block findInst $busiest] $net_name $volts $ir_dir/rxquad_sources_$net_name.txt]
    if {$landings == 0} {
      fail "no TopMetal2 strap of $net_name lands on $busiest"
    }
  } elseif {![file readable $sources]} {
    fail "no sources $sources, which the top's map writes"
  }
}

# cell kinds
proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master isFiller]} {
    return fill
  }
  if {[regexp {^sg13g2_(s?df|dll|dlh|sdl|slgcp|lgcp)} $name]} {
    return [expr {[string match *gcp* $name] ? "clock_gate" : "register"}]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return clock_buffer
    }
  }
  return logic
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# instance table for the pictures and the neighbourhoods
set kinds [dict create]
set powers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set kinds $name [cell_kind $inst]
  if {[dict get $kinds $name] eq "fill"} {
    dict set powers $name 0.0
  } elseif {$name in $partition_names} {
    dict set powers $name [lindex [dict get $virus $name] end]
  } else {
    dict set powers $name [lindex [sta::instance_power [sta::find_instance $name] [sta::cmd_corner]] 3]
  }
}

# IR drop of each rail
set summary [open $ir_dir/${level}_summary.tsv w]
puts $summary "level\t$level"
puts $summary "power_W\t[format %.6e $total_power]"
puts $summary "own_power_W\t[format %.6e $own_power]"
puts $summary "played_power_W\t[format %.6e $expected]"
puts $summary "busiest\t$busiest"
dict for {name values} $restored {
  puts $summary "resistance\t$name\t[join $values \t]"
}
set drops [dict create]
set worst_drops [dict create]
foreach {net_name volts} $rails {
  set report $ir_dir/${level}_$net_name.rpt
  set csv $ir_dir/${level}_$net_name.csv
  utl::teeFileBegin $report
  analyze_power_grid -net $net_name -vsrc $ir_dir/${level}_sources_$net_name.txt -voltage_file $csv
  utl::teeFileEnd
  set text [read [open $report]]
  if {![regexp {Worstcase IR drop\s*:\s*(\S+) V} $text -> worst] || ![regexp {Average IR drop\s*:\s*(\S+) V} $text -> average]} {
    fail "cannot read the IR report $report"
  }
  if {![regexp {Supply voltage\s*:\s*(\S+) V} $text -> supply]} {
    fail "cannot read the supply voltage in $report"
  }
  set nominal [expr {$net_name eq "VDD" ? $supply : 0.0}]

  set input [open $csv r]
  gets $input
  set worst_pin ""
  set worst_pin_drop -1.0
  while {[gets $input line] >= 0} {
    lassign [split $line ,] name terminal layer x y voltage
    if {$voltage eq ""} {
      fail "cannot read the line '$line' of $csv"
    }
    set drop [expr {abs($voltage - $nominal)}]
    if {![dict exists $drops $net_name $name] || $drop > [dict get $drops $net_name $name]} {
      dict set drops $net_name $name $drop
    }
    if {$drop > $worst_pin_drop} {
      set worst_pin_drop $drop
      set worst_pin [list $name $x $y]
    }
  }
  close $input
  if {$worst_pin eq ""} {
    fail "$csv holds no voltages"
  }
  lassign $worst_pin name x y

  # The report rounds to three digits, and the pins' voltages are finer. A
  # grid node worse than every pin keeps the report's figure.
  if {$worst_pin_drop >= $worst * 0.995} {
    set worst $worst_pin_drop
  }
  dict set worst_drops $net_name $worst
  puts $summary "${net_name}_worst_V\t[format %.6e $worst]"
  puts $summary "${net_name}_average_V\t$average"
  puts $summary "${net_name}_worst_pin\t[plain $name]\t$x\t$y\t[format %.6e $worst_pin_drop]"
  puts $summary "${net_name}_worst_kind\t[dict get $kinds $name]"
  puts $summary "${net_name}_worst_power_W\t[format %.6e [dict get $powers $name]]"

  # The solver spreads a macro's power over its supply pins and gives the
  # worst of them, so a macro has no single place.
  if {[dict get $kinds $name] eq "macro"} {
    puts $summary "${net_name}_worst_in_macro\t[plain $name]"
  }

  # neighbourhood
  set radius [dbu 20.0]
  set point_x [dbu $x]
  set point_y [dbu $y]
  set counts [dict create]
  set named {}
  set near_power 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set dx [expr {max([$box xMin] - $point_x, 0, $point_x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $point_y, 0, $point_y - [$box yMax])}]
    if {hypot($dx, $dy) > $radius} {
      continue
    }
    set inst_name [$inst getName]
    set kind [dict get $kinds $inst_name]
    dict incr counts $kind
    if {$kind ne "macro"} {
      set near_power [expr {$near_power + [dict get $powers $inst_name]}]
    }
    if {$kind in {macro clock_buffer clock_gate}} {
      lappend named "$kind:[plain $inst_name]:[[$inst getMaster] getName]"
    }
  }
  puts $summary "${net_name}_near_counts\t$counts"
  puts $summary "${net_name}_near_power_W\t[format %.6e $near_power]"
  puts $summary "${net_name}_near_named\t[join $named { }]"

  # nearest source
  set nearest ""
  set input [open $ir_dir/${level}_sources_$net_name.txt r]
  while {[gets $input line] >= 0} {
    lassign [split $line ,] source_x source_y
    set distance [expr {hypot($source_x - $x, $source_y - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance [string trim $source_x] [string trim $source_y]]
    }
  }
  close $input
  puts $summary "${net_name}_nearest_source\t[join $nearest \t]"
}

# drop at each macro and along each memory's pin edge
# A memory's pin edge is the box of its signal pins. The strip reaches 40 um
# out from it, past the halo and the sparse hold-buffer rows, over the first
# rows of the read-add-write logic and its last clock buffers.
foreach inst [block_macros] {
  set name [$inst getName]
  set row [list [plain $name] [[$inst getMaster] getName]]
  foreach {net_name volts} $rails {
    lappend row [format %.6e [dict get $drops $net_name $name]]
  }
  set box [$inst getBBox]
  lappend row [format %.6e [dict get $powers $name]] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
  puts $summary "macro\t[join $row \t]"
}
foreach inst [block_macros] {
  if {[$inst getName] in $partition_names} {
    continue
  }
  set edge ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    if {$edge eq ""} {
      set edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $edge x0 y0 x1 y1
      set edge [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
  lassign $edge x0 y0 x1 y1
  set reach [dbu 40.0]
  set worst [dict create VDD 0.0 VSS 0.0]
  set counts [dict create]
  set strip_power 0.0
  foreach cell [$block getInsts] {
    set box [$cell getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$cell eq $inst || $centre_x < $x0 - $reach || $centre_x > $x1 + $reach \
          || $centre_y < $y0 - $reach || $centre_y > $y1 + $reach} {
      continue
    }
    set cell_name [$cell getName]
    set kind [dict get $kinds $cell_name]
    dict incr counts $kind
    if {$kind ne "macro"} {
      set strip_power [expr {$strip_power + [dict get $powers $cell_name]}]
    }
    foreach net_name {VDD VSS} {
      if {[dict exists $drops $net_name $cell_name] && [dict get $drops $net_name $cell_name] > [dict get $worst $net_name]} {
        dict set worst $net_name [dict get $drops $net_name $cell_name]
      }
    }
  }
  set edge_um [lmap value $edge {format %.2f [um $value]}]
  puts $summary "pin_edge\t[plain [$inst getName]]\t[format %.6e [dict get $worst VDD]]\t[format %.6e [dict get $worst VSS]]\t[format %.6e $strip_power]\t$counts\t$edge_um"
}

# outline and sources for the pictures
set die [$block getDieArea]
puts $summary "die\t[um [$die xMin]]\t[um [$die yMin]]\t[um [$die xMax]]\t[um [$die yMax]]"
close $summary

set output [open $ir_dir/${level}_cells.tsv w]
puts $output "name\tkind\tx0\ty0\tx1\ty1\tVDD_drop_V\tVSS_drop_V\tpower_W"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  set row [list [plain $name] [dict get $kinds $name] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  foreach net_name {VDD VSS} {
    lappend row [expr {[dict exists $drops $net_name $name] ? [format %.4e [dict get $drops $net_name $name]] : "-"}]
  }
  lappend row [format %.4e [dict get $powers $name]]
  puts $output [join $row \t]
}
close $output

puts [format "PASS: %s mapped at %.3f mW, worst drop VDD %.3f mV, VSS %.3f mV" $level [expr {$total_power * 1e3}] \
  [expr {[dict get $worst_drops VDD] * 1e3}] [expr {[dict get $worst_drops VSS] * 1e3}]]
