# The chip's straps cross the strip north to south, one pair at each tap of
# the locked limits. TopMetal2 gets a full-height landing stripe under each
# chip strap, and the block's own east-west straps are cut where they would
# cross a stripe of the other net. Bridges on TopMetal1 in the bands join the
# straps beyond the outermost stripes to their net's nearest stripe.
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
set landing_width [expr {$chip_strap_width + 2 * $wide_spacing}]
set cut_gap $wide_spacing

# taps
set limits_file signoff/$level$grade_suffix.limits.toml
set limits [read [open $limits_file]]
set stripes {}
foreach net_name {VDD VSS} {
  if {![regexp -line "^sources\\.$net_name = \\\[(.*)\\\]\$" $limits -> list]} {
    fail "no taps of $net_name in $limits_file"
  }
  set taps [regexp -all -inline {\["TopMetal2", ([0-9.]+), ([0-9.]+)\]} $list]
  if {[llength $taps] != 3 * $taps_per_rail} {
    fail "$limits_file gives [expr {[llength $taps] / 3}] TopMetal2 taps of $net_name, not $taps_per_rail"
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
set stripes [lsort -integer -index 1 $stripes]

proc other {net_name} {
  return [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
}

proc overlaps {a0 a1 b0 b1} {
  return [expr {$a0 < $b1 && $b0 < $a1}]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {[overlaps $ax0 $ax1 $bx0 $bx1] && [overlaps $ay0 $ay1 $by0 $by1]}]
}

proc grow {box distance} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $distance}] [expr {$y0 - $distance}] [expr {$x1 + $distance}] [expr {$y1 + $distance}]]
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

proc via_of {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return $via
}

# straps cut at the other net's stripes
set cut_straps 0
set strap_segments 0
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
        incr strap_segments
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

# bridges
# The straps west of the first stripe and east of the last hold no stripe of
# their own net. In each band a bridge on TopMetal1 runs from under the island
# strap, beneath the outermost stripe of the other net, to the nearest stripe
# of its own. It is drawn as bars along the band, centred under its net's
# band strap, between the band's edge and the other net's band strap less
# the clearance; the other net's TopMetal1 and vias around each bar are cut.
# The bars together are as wide as the bridge's current needs for its drop
# (bridge_current at 1.25 times, over the bridge's length, within
# bridge_drop), at least bridge_min_width, each at most bridge_bar_width and
# the wide-line spacing apart. The band's other tracks are left to signals.
set partitions [instances_of $partition_master]
set partition_y0 [[[lindex $partitions 0] getBBox] yMin]
set partition_y1 [[[lindex $partitions 0] getBBox] yMax]
set core [$block getCoreArea]
set bands [list [list [$core yMin] [expr {$partition_y0 - [dbu $bridge_partition_gap]}]] \
  [list [expr {$partition_y1 + [dbu $bridge_partition_gap]}] [$core yMax]]]
set clearance [dbu $bridge_clearance]

proc stripe_of {net_name which} {
  set own [lmap stripe $::stripes {
    if {[lindex $stripe 0] ne $net_name} continue
    set stripe
  }]
  return [expr {$which eq "first" ? [lindex $own 0] : [lindex $own end]}]
}

# $end: west or east
proc bridge_span {end} {
  if {$end eq "west"} {
    set outer [lindex $::stripes 0]
    set net_name [other [lindex $outer 0]]
    set own [stripe_of $net_name first]
    set x0 [expr {[lindex $outer 1] - [dbu $::cut_gap] - [dbu $::bridge_overlap]}]
    set x1 [lindex $own 3]
  } else {
    set outer [lindex $::stripes end]
    set net_name [other [lindex $outer 0]]
    set own [stripe_of $net_name last]
    set x0 [lindex $own 1]
    set x1 [expr {[lindex $outer 3] + [dbu $::cut_gap] + [dbu $::bridge_overlap]}]
  }
  return [list $net_name $x0 $x1]
}

# the part of a band on the island net's side of the other net's band strap
proc bridge_rows {net_name x0 x1 band} {
  lassign $band band_y0 band_y1
  set own {}
  set others {}
  foreach shape [shapes_on $net_name $::tm2] {
    lassign $shape sx0 sy0 sx1 sy1
    if {$sy0 >= $band_y0 && $sy1 <= $band_y1 && [overlaps $sx0 $sx1 $x0 $x1]} {
      lappend own $shape
    }
  }
  foreach shape [shapes_on [other $net_name] $::tm2] {
    lassign $shape sx0 sy0 sx1 sy1
    if {$sy0 >= $band_y0 && $sy1 <= $band_y1 && ($sx1 - $sx0) > ($sy1 - $sy0)} {
      lappend others $shape
    }
  }
  if {[llength $own] == 0 || [llength $others] == 0} {
    fail "no band straps of $net_name and [other $net_name] between y [um $band_y0] and [um $band_y1]"
  }
  set own_y [lindex [lindex $own 0] 1]
  set own_centre [expr {($own_y + [lindex [lindex $own 0] 3]) / 2}]
  set y0 $band_y0
  set y1 $band_y1
  foreach shape $others {
    lassign $shape sx0 sy0 sx1 sy1
    if {$sy0 > $own_y} {
      set y1 [expr {min($y1, $sy0 - $::clearance)}]
    } else {
      set y0 [expr {max($y0, $sy1 + $::clearance)}]
    }
  }
  return [list $y0 $y1 $own_centre]
}

# the bars of a bridge of the given length between y0 and y1, centred on
# centre as far as the room allows: a list of {y0 y1}
set tm1_sheet_resistance [$tm1 getResistance]
proc bridge_bars {length y0 y1 centre} {
  set needed [expr {$::tm1_sheet_resistance * [um $length] * 1.25 * $::bridge_current / $::bridge_drop}]
  set needed [expr {max($needed, $::bridge_min_width)}]
  set count [expr {int(ceil($needed / $::bridge_bar_width))}]
  set width [expr {int(ceil($needed / $count * [dbu 1.0] / 5.0)) * 5}]
  set spacing [dbu $::wide_spacing]
  set total [expr {$count * $width + ($count - 1) * $spacing}]
  if {$total > $y1 - $y0} {
    fail "a bridge of $count bars of [um $width] um does not fit between y [um $y0] and [um $y1]"
  }
  set start [expr {int(round(($centre - $total / 2) / 5.0)) * 5}]
  set start [expr {min(max($start, $y0), $y1 - $total)}]
  set bars {}
  for {set bar 0} {$bar < $count} {incr bar} {
    set bar_y0 [expr {$start + $bar * ($width + $spacing)}]
    lappend bars [list $bar_y0 [expr {$bar_y0 + $width}]]
  }
  puts [format "bridge: %.2f um needed over %.2f um, %d bars of %.2f um" $needed [um $length] $count [um $width]]
  return $bars
}

set bridges {}
foreach end {west east} {
  lassign [bridge_span $end] net_name x0 x1
  foreach band $bands {
    lassign [bridge_rows $net_name $x0 $x1 $band] y0 y1 centre
    foreach bar [bridge_bars [expr {$x1 - $x0}] $y0 $y1 $centre] {
      lassign $bar bar_y0 bar_y1
      lappend bridges [list $net_name [snap $x0 5] $bar_y0 [snap $x1 5] $bar_y1]
    }
  }
}

# the other net's TopMetal1 is cut around each bridge, and its vias there go
# An end left beyond the zone that is shorter than TopMetal1's minimum width
# goes too, with any via on it: it would break the width rule and is too
# short to hold a via of its own, so it would hang unconnected.
set cut_topmetal1 0
set removed_bridge_vias 0
set dropped_topmetal1_ends 0
set tm1_min_width [$tm1 getWidth]
proc touches_tm1 {box} {
  set via [via_of $box]
  return [expr {[$via getTopLayer] eq $::tm1 || [$via getBottomLayer] eq $::tm1}]
}
foreach bridge $bridges {
  lassign $bridge net_name x0 y0 x1 y1
  set zone [grow [list $x0 $y0 $x1 $y1] $clearance]
  lassign $zone zx0 zy0 zx1 zy1
  set dropped {}
  foreach swire [[$block findNet [other $net_name]] getSWires] {
    foreach box [$swire getWires] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {![boxes_overlap $rect $zone]} {
        continue
      }
      if {[$box isVia]} {
        if {[touches_tm1 $box]} {
          odb::dbSBox_destroy $box
          incr removed_bridge_vias
        }
        continue
      }
      if {[$box getTechLayer] ne $tm1} {
        continue
      }
      lassign $rect bx0 by0 bx1 by1
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr cut_topmetal1
      # TopMetal1 runs north to south, so a strap keeps its ends beyond the zone
      foreach {end_y0 end_y1} [list $by0 [expr {min($by1, $zy0)}] [expr {max($by0, $zy1)}] $by1] {
        if {$end_y1 - $end_y0 >= $tm1_min_width} {
          odb::dbSBox_create $swire $tm1 $bx0 $end_y0 $bx1 $end_y1 $shape
        } elseif {$end_y1 > $end_y0} {
          lappend dropped [list $bx0 $end_y0 $bx1 $end_y1]
          incr dropped_topmetal1_ends
        }
      }
    }
  }
  foreach swire [[$block findNet [other $net_name]] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || ![touches_tm1 $box]} {
        continue
      }
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      foreach end $dropped {
        if {[boxes_overlap $rect $end]} {
          odb::dbSBox_destroy $box
          incr removed_bridge_vias
          break
        }
      }
    }
  }
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  odb::dbSBox_create $swire $tm1 $x0 $y0 $x1 $y1 STRIPE
}

# TopVia2
# A via stays where the TopMetal2 above it stays whole. A TopMetal1 strap,
# bridge or partition pin under TopMetal2 of its net is joined along the whole
# overlap, in place of the vias where straps crossed it.
set cut_size [$tv2 getWidth]
set cut_spacing [$tv2 getSpacing]
set enclosure [dbu $topvia2_enclosure]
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

# TopMetal1 of a net: the top's own straps and bridges, and the partitions' pins
proc topmetal1_shapes {net_name} {
  set shapes [shapes_on $net_name $::tm1]
  foreach inst $::partitions {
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

proc add_join {net_name box0 box1} {
  lassign $box0 ax0 ay0 ax1 ay1
  lassign $box1 bx0 by0 bx1 by1
  set ox0 [expr {max($ax0, $bx0)}]
  set ox1 [expr {min($ax1, $bx1)}]
  set oy0 [expr {max($ay0, $by0)}]
  set oy1 [expr {min($ay1, $by1)}]
  if {[via_count [expr {$ox1 - $ox0}]] > 0 && [via_count [expr {$oy1 - $oy0}]] > 0} {
    lappend ::joins [list $net_name $ox0 $oy0 $ox1 $oy1]
  }
}

# parts of a box outside another: the strips west, east, south and north
proc subtract {box hole} {
  lassign $box x0 y0 x1 y1
  lassign $hole hx0 hy0 hx1 hy1
  if {![boxes_overlap $box $hole]} {
    return [list $box]
  }
  set parts {}
  if {$hx0 > $x0} {
    lappend parts [list $x0 $y0 $hx0 $y1]
  }
  if {$hx1 < $x1} {
    lappend parts [list $hx1 $y0 $x1 $y1]
  }
  set mx0 [expr {max($x0, $hx0)}]
  set mx1 [expr {min($x1, $hx1)}]
  if {$hy0 > $y0} {
    lappend parts [list $mx0 $y0 $mx1 $hy0]
  }
  if {$hy1 < $y1} {
    lappend parts [list $mx0 $hy1 $mx1 $y1]
  }
  return $parts
}

# Joins of one net may overlap where a bridge lies over straps of its own
# net. The largest are kept whole, and the rest keep what lies clear of them.
proc separate_joins {joins} {
  set by_area [lsort -integer -decreasing -index 0 [lmap join $joins {
    lassign $join net_name x0 y0 x1 y1
    list [expr {($x1 - $x0) * ($y1 - $y0) / 1000}] $join
  }]]
  set kept {}
  foreach entry $by_area {
    set join [lindex $entry 1]
    set net_name [lindex $join 0]
    set pieces [list [lrange $join 1 end]]
    foreach other $kept {
      if {[lindex $other 0] ne $net_name} {
        continue
      }
      set hole [grow [lrange $other 1 end] [expr {2 * $::enclosure + $::cut_spacing}]]
      set pieces [concat {*}[lmap piece $pieces {subtract $piece $hole}]]
    }
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      if {[via_count [expr {$x1 - $x0}]] > 0 && [via_count [expr {$y1 - $y0}]] > 0} {
        lappend kept [list $net_name {*}$piece]
      }
    }
  }
  return $kept
}

# long overlaps under the stripes, and each bridge under its net's TopMetal2
set joins {}
foreach stripe $stripes {
  set net_name [lindex $stripe 0]
  foreach shape [topmetal1_shapes $net_name] {
    add_join $net_name [lrange $stripe 1 end] $shape
  }
}
set stripe_boxes [lmap stripe $stripes {lrange $stripe 1 end}]
foreach bridge $bridges {
  set net_name [lindex $bridge 0]
  foreach shape [shapes_on $net_name $tm2] {
    if {[inside {*}$shape $stripe_boxes]} {
      continue
    }
    add_join $net_name [lrange $bridge 1 end] $shape
  }
}
set joins [separate_joins $joins]

# existing vias under cut TopMetal2 or beside a new array go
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
      if {![$box isVia] || [[via_of $box] getTopLayer] ne $tm2} {
        continue
      }
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set clash 0
      foreach join $own_joins {
        if {[boxes_overlap [list $x0 $y0 $x1 $y1] [grow $join $cut_spacing]]} {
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
            add_join $net_name [list $x0 $y0 $x1 $y1] $strap
          }
        }
      } else {
        incr kept_vias
      }
    }
  }
}

set joins [separate_joins $joins]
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
foreach net_name {VDD VSS} type {POWER GROUND} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create [$block findNet $net_name] $net_name]
    $bterm setSigType $type
    $bterm setIoType INOUT
    $bterm setSpecial
  }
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

set summary [open $report_dir/landing.txt w]
puts $summary "landing_width_um $landing_width"
puts $summary "cut_gap_um $cut_gap"
puts $summary "stripes [llength $stripes]"
puts $summary "straps_cut $cut_straps"
puts $summary "strap_segments $strap_segments"
foreach bridge $bridges {
  lassign $bridge net_name x0 y0 x1 y1
  puts $summary [format "bridge %s x %.2f to %.2f y %.2f to %.2f" $net_name [um $x0] [um $x1] [um $y0] [um $y1]]
}
puts $summary "topmetal1_cut $cut_topmetal1"
puts $summary "vias_removed_at_bridges $removed_bridge_vias"
puts $summary "topmetal1_ends_dropped $dropped_topmetal1_ends"
puts $summary "topvia2_kept $kept_vias"
puts $summary "topvia2_removed $removed_vias"
puts $summary "topvia2_added $added_vias"
puts $summary "topvia2_added_cuts $added_cuts"
close $summary
puts [read [open $report_dir/landing.txt]]
