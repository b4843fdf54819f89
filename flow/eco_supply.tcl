source [file join [file dirname [info script]] common.tcl]

# The chip's straps cross the strip north to south, one pair at each tap of
# the locked limits. The top's TopMetal2 gets a full-height landing stripe
# under each strap, and its own east-west straps are cut where they would
# cross a stripe of the other net. Only TopMetal2 and TopVia2 change.
load_stage 12_final
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set tv2 [$tech findLayer TopVia2]
set report_dir $result_dir/reports
file mkdir $report_dir

# A stripe is the chip strap with the wide-line spacing of TopMetal2 on
# either side, so that a strap placed anywhere on it keeps that spacing to
# the block's other metal. Straps of the other net stop the same distance
# short of it.
set chip_strap_width 20.0
set wide_spacing 5.0
set landing_width [expr {$chip_strap_width + 2 * $wide_spacing}]
set cut_gap $wide_spacing

# taps
set limits_file signoff/$level.limits.toml
set limits [read [open $limits_file]]
set stripes {}
foreach net_name {VDD VSS} {
  if {![regexp -line "^sources\\.$net_name = \\\[(.*)\\\]\$" $limits -> list]} {
    fail "no taps of $net_name in $limits_file"
  }
  set taps [regexp -all -inline {\["TopMetal2", ([0-9.]+), ([0-9.]+)\]} $list]
  if {[llength $taps] != 18} {
    fail "$limits_file gives [expr {[llength $taps] / 3}] TopMetal2 taps of $net_name, not 6"
  }
  foreach {-> x y} $taps {
    set x0 [dbu [expr {$x - $landing_width / 2.0}]]
    set x1 [dbu [expr {$x + $landing_width / 2.0}]]
    lappend stripes [list $net_name $x0 [$die yMin] $x1 [$die yMax]]
    if {abs([dbu $y] - ([$die yMin] + [$die yMax]) / 2.0) > 10} {
      fail "tap of $net_name at $x $y is off the die's centreline"
    }
  }
}

proc other {net_name} {
  return [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
}

# x intervals that a net's straps must keep clear of
proc cut_zones {net_name} {
  set zones {}
  foreach stripe $::stripes {
    lassign $stripe stripe_net x0 y0 x1 y1
    if {$stripe_net eq [other $net_name]} {
      lappend zones [list [expr {$x0 - [dbu $::cut_gap]}] [expr {$x1 + [dbu $::cut_gap]}]]
    }
  }
  return [lsort -integer -index 0 $zones]
}

proc overlaps {a0 a1 b0 b1} {
  return [expr {$a0 < $b1 && $b0 < $a1}]
}

# straps cut at the other net's stripes
set cut_straps 0
set added_segments 0
set removed_segments 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set zones [cut_zones $net_name]
  foreach swire_any [$net getSWires] {
    foreach box [$swire_any getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tm2} {
        continue
      }
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      set pieces {}
      set from $x0
      foreach zone $zones {
        lassign $zone zone_x0 zone_x1
        if {[overlaps $from $x1 $zone_x0 $zone_x1]} {
          if {$zone_x0 > $from} {
            lappend pieces [list $from $zone_x0]
          }
          set from [expr {max($from, $zone_x1)}]
        }
      }
      if {$from < $x1} {
        lappend pieces [list $from $x1]
      }
      if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list $x0 $x1]} {
        continue
      }
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr cut_straps
      foreach piece $pieces {
        lassign $piece piece_x0 piece_x1
        odb::dbSBox_create $swire $tm2 $piece_x0 $y0 $piece_x1 $y1 $shape
        incr added_segments
      }
    }
  }
}

# landing stripes
foreach stripe $stripes {
  lassign $stripe net_name x0 y0 x1 y1
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  odb::dbSBox_create $swire $tm2 $x0 $y0 $x1 $y1 STRIPE
}

# TopVia2
# A via stays where the TopMetal2 above it stays whole. A TopMetal1 strap or
# partition pin under a stripe of its net is joined along the whole overlap,
# in place of the vias where straps crossed it.
set cut_size [$tv2 getWidth]
set cut_spacing [$tv2 getSpacing]
set enclosure [dbu 0.5]
set via_rule [$tech findViaGenerateRule viagen67]

proc via_count {length} {
  set pitch [expr {$::cut_size + $::cut_spacing}]
  set room [expr {$length - 2 * $::enclosure - $::cut_size - 10}]
  if {$room < 0} {
    return 0
  }
  return [expr {$room / $pitch + 1}]
}

proc via_master {rows columns} {
  set name "via6_7_${columns}x${rows}_landing"
  set via [$::block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set via [odb::dbVia_create $::block $name]
  set params [odb::dbViaParams]
  $params setBottomLayer $::tm1
  $params setCutLayer $::tv2
  $params setTopLayer $::tm2
  $params setXCutSize $::cut_size
  $params setYCutSize $::cut_size
  $params setXCutSpacing $::cut_spacing
  $params setYCutSpacing $::cut_spacing
  foreach setter {setXBottomEnclosure setYBottomEnclosure setXTopEnclosure setYTopEnclosure} {
    $params $setter $::enclosure
  }
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  $via setViaGenerateRule $::via_rule
  $via setViaParams $params
  return $via
}

proc shapes_on {net_name layer} {
  set shapes {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# TopMetal1 of a net: the top's own straps and the partitions' pins
proc topmetal1_shapes {net_name} {
  set shapes [shapes_on $net_name $::tm1]
  foreach inst [instances_of $::partition_master] {
    set transform [odb::dbTransform]
    $transform setOrient [$inst getOrient]
    $transform setOffset [$inst getOrigin]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getName] ne $net_name} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq $::tm1} {
            set rect [$box getBox]
            $transform apply $rect
            lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
          }
        }
      }
    }
  }
  return $shapes
}

proc inside {x0 y0 x1 y1 shapes} {
  foreach shape $shapes {
    lassign $shape sx0 sy0 sx1 sy1
    if {$x0 >= $sx0 && $y0 >= $sy0 && $x1 <= $sx1 && $y1 <= $sy1} {
      return 1
    }
  }
  return 0
}

# long overlaps under the stripes
set joins {}
foreach stripe $stripes {
  lassign $stripe net_name sx0 sy0 sx1 sy1
  foreach shape [topmetal1_shapes $net_name] {
    lassign $shape x0 y0 x1 y1
    set ox0 [expr {max($x0, $sx0)}]
    set ox1 [expr {min($x1, $sx1)}]
    set oy0 [expr {max($y0, $sy0)}]
    set oy1 [expr {min($y1, $sy1)}]
    if {[via_count [expr {$ox1 - $ox0}]] > 0 && [via_count [expr {$oy1 - $oy0}]] > 0} {
      lappend joins [list $net_name $ox0 $oy0 $ox1 $oy1]
    }
  }
}

set removed_vias 0
set kept_vias 0
foreach net_name {VDD VSS} {
  set straps [shapes_on $net_name $tm2]
  set own_joins [lmap join $joins {
    if {[lindex $join 0] ne $net_name} continue
    lrange $join 1 end
  }]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[$via getTopLayer] ne $tm2} {
        continue
      }
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set clash 0
      foreach join $own_joins {
        lassign $join jx0 jy0 jx1 jy1
        if {$x0 < $jx1 + $cut_spacing && $jx0 < $x1 + $cut_spacing && $y0 < $jy1 + $cut_spacing && $jy0 < $y1 + $cut_spacing} {
          set clash 1
          break
        }
      }
      if {$clash || ![inside $x0 $y0 $x1 $y1 $straps]} {
        odb::dbSBox_destroy $box
        incr removed_vias
        if {!$clash} {
          # a strap cut inside the via keeps what fits of it
          foreach strap $straps {
            lassign $strap sx0 sy0 sx1 sy1
            set ox0 [expr {max($x0, $sx0)}]
            set ox1 [expr {min($x1, $sx1)}]
            set oy0 [expr {max($y0, $sy0)}]
            set oy1 [expr {min($y1, $sy1)}]
            if {[via_count [expr {$ox1 - $ox0}]] > 0 && [via_count [expr {$oy1 - $oy0}]] > 0} {
              lappend joins [list $net_name $ox0 $oy0 $ox1 $oy1]
            }
          }
        }
      } else {
        incr kept_vias
      }
    }
  }
}

set added_vias 0
set added_cuts 0
foreach join $joins {
  lassign $join net_name ox0 oy0 ox1 oy1
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  set columns [via_count [expr {$ox1 - $ox0}]]
  set rows [via_count [expr {$oy1 - $oy0}]]
  # cut centres on the manufacturing grid
  set x [expr {(($ox0 + $ox1) / 2) / 5 * 5}]
  set y [expr {(($oy0 + $oy1) / 2) / 5 * 5}]
  odb::dbSBox_create $swire [via_master $rows $columns] $x $y STRIPE
  incr added_vias
  incr added_cuts [expr {$rows * $columns}]
}

# supply pins: the landing stripes
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  foreach stripe $stripes {
    lassign $stripe stripe_net x0 y0 x1 y1
    if {$stripe_net ne $net_name} {
      continue
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $tm2 $x0 $y0 $x1 $y1
    $pin setPlacementStatus FIRM
  }
}

set summary [open $report_dir/supply_eco.txt w]
puts $summary "landing_width_um $landing_width"
puts $summary "cut_gap_um $cut_gap"
puts $summary "stripes [llength $stripes]"
puts $summary "straps_cut $cut_straps"
puts $summary "strap_segments $added_segments"
puts $summary "topvia2_kept $kept_vias"
puts $summary "topvia2_removed $removed_vias"
puts $summary "topvia2_added $added_vias"
puts $summary "topvia2_added_cuts $added_cuts"
close $summary
puts [read [open $report_dir/supply_eco.txt]]

check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 13_supply
write_def $result_dir/13_supply.def

# parasitics of the unchanged signal wiring, for the maps and views
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rc_rules
write_spef $result_dir/13_supply.spef
