source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set site [core_site]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# orientation that turns the signal pins to a side
proc face_pins {inst x y side orientations} {
  foreach orientation $orientations {
    if {[$inst isFixed]} {
      $inst setPlacementStatus PLACED
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    set box [$inst getBBox]
    set pins [odb::Rect]
    $pins mergeInit
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL"} {
        $pins merge [$iterm getBBox]
      }
    }
    set facing [dict create \
      east [expr {[$pins xMin] - [$box xMin] > [$box xMax] - [$pins xMax]}] \
      west [expr {[$pins xMin] - [$box xMin] < [$box xMax] - [$pins xMax]}] \
      north [expr {[$pins yMin] - [$box yMin] > [$box yMax] - [$pins yMax]}] \
      south [expr {[$pins yMin] - [$box yMin] < [$box yMax] - [$pins yMax]}]]
    if {[dict get $facing $side]} {
      return $orientation
    }
  }
  fail "no orientation of [$inst getName] faces its pins $side"
}

proc blockage {x0 y0 x1 y1 {density 0}} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  if {$density > 0} {
    $blockage setMaxDensity $density
  }
}

proc keep_out {inst left bottom right top} {
  $inst setHalo [dbu $left] [dbu $bottom] [dbu $right] [dbu $top] 0
  set box [$inst getBBox]
  blockage [expr {[um [$box xMin]] - $left}] [expr {[um [$box yMin]] - $bottom}] \
    [expr {[um [$box xMax]] + $right}] [expr {[um [$box yMax]] + $top}]
}

if {$macro_rule eq "receiver_columns"} {
  # one upright memory per slice, pin edge east, FIR beneath
  set srams [instances_of $sram_master]
  set slice_width [expr {($core_x1 - $core_x0) / $slices}]
  if {[llength $srams] != $slices} {
    fail "[llength $srams] receiver memories for $slices slices"
  }

  set receiver 0
  foreach inst $srams {
    set slice_x0 [expr {$core_x0 + $receiver * $slice_width}]
    set x [expr {ceil(($slice_x0 + $sram_halo_back) / $site_width) * $site_width}]
    set top [expr {floor(($core_y1 - $sram_halo_ends) / $row_height) * $row_height}]
    set y [expr {$top - [um [[$inst getMaster] getWidth]]}]
    set orientation [face_pins $inst $x $y east {R90 R270 MXR90 MYR90}]
    $inst setPlacementStatus FIRM
    keep_out $inst $sram_halo_back $sram_halo_ends $sram_halo_pin_edge $sram_halo_ends

    set box [$inst getBBox]
    set strip_x0 [expr {[um [$box xMax]] + $sram_halo_pin_edge}]
    blockage $strip_x0 [um [$box yMin]] [expr {$strip_x0 + $hold_strip_width}] [um [$box yMax]] $hold_strip_density
    puts [format "receiver %d: %s at (%.2f, %.2f) %s" $receiver [$inst getName] $x $y $orientation]
    incr receiver
  }
  cut_rows -halo_width_x $sram_halo_back -halo_width_y $sram_halo_ends
}

if {$macro_rule eq "strip"} {
  # Partitions from west to east under the north band, which holds only the
  # output registers. The south band gets the height that is left over,
  # because most of the top's logic lives there. The channels carry no logic.
  set partitions [instances_of $partition_master]
  set partition_width [um [[[ord::get_db] findMaster $partition_master] getWidth]]
  set partition_height [um [[[ord::get_db] findMaster $partition_master] getHeight]]
  set x [expr {ceil(($core_x0 + $west_end) / $site_width) * $site_width}]
  set y [expr {floor(($core_y1 - $north_band - $partition_height) / $row_height) * $row_height}]
  foreach inst $partitions {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    keep_out $inst $partition_halo $partition_halo $partition_halo $partition_halo
    puts [format "partition %s at (%.2f, %.2f)" [$inst getName] $x $y]
    set x [expr {$x + $partition_width}]
    if {$inst ne [lindex $partitions end]} {
      set gap [expr {floor($channel / $site_width) * $site_width}]
      blockage $x $y [expr {$x + $gap}] [expr {$y + $partition_height}]
      set x [expr {$x + $gap}]
    }
  }

  # east end memories, pin edges facing each other, link memory at the edge
  set srams [instances_of $sram_master]
  set east_srams [lsearch -all -inline -glob [lmap inst $srams {$inst getName}] $link_sram_pattern]
  if {[llength $srams] != 2 || [llength $east_srams] != 1} {
    fail "expected two memories in the east end, one of them $link_sram_pattern"
  }
  set sram_width [um [[[ord::get_db] findMaster $sram_master] getHeight]]
  set sram_height [um [[[ord::get_db] findMaster $sram_master] getWidth]]
  set top [expr {floor(($core_y1 - $sram_halo_ends) / $row_height) * $row_height}]
  foreach inst $srams {
    if {[$inst getName] eq [lindex $east_srams 0]} {
      set sram_x [expr {floor(($core_x1 - $sram_halo_back - $sram_width) / $site_width) * $site_width}]
      set side west
    } else {
      set sram_x [expr {ceil(($x + $channel) / $site_width) * $site_width}]
      set side east
      set channel_sram $inst
    }
    set orientation [face_pins $inst $sram_x [expr {$top - $sram_height}] $side {R90 R270 MXR90 MYR90}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {$side eq "east"} {
      keep_out $inst $sram_halo_back $sram_halo_ends $sram_halo_pin_edge $sram_halo_ends
      set strip_x0 [expr {[um [$box xMax]] + $sram_halo_pin_edge}]
    } else {
      keep_out $inst $sram_halo_pin_edge $sram_halo_ends $sram_halo_back $sram_halo_ends
      set strip_x0 [expr {[um [$box xMin]] - $sram_halo_pin_edge - $hold_strip_width}]
    }
    blockage $strip_x0 [um [$box yMin]] [expr {$strip_x0 + $hold_strip_width}] [um [$box yMax]] $hold_strip_density
    puts [format "memory %s at (%.2f, %.2f) %s" [$inst getName] $sram_x [expr {$top - $sram_height}] $orientation]
  }
  # No rows in the channels, so that no rail and no via down to one takes
  # their tracks. The gap between the last partition and the power SRAM is
  # kept free too, because the wires between the south band and the east
  # end's upper part cross there.
  cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo
  set block [ord::get_db_block]
  set walls [concat $partitions [list $channel_sram]]
  foreach row [$block getRows] {
    set box [$row getBBox]
    for {set i 1} {$i < [llength $walls]} {incr i} {
      set west_box [[lindex $walls [expr {$i - 1}]] getBBox]
      set east_box [[lindex $walls $i] getBBox]
      if {[$box xMin] >= [$west_box xMax] && [$box xMax] <= [$east_box xMin] && [$box yMin] >= [$west_box yMin]} {
        odb::dbRow_destroy $row
        break
      }
    }
  }
}

check_macros
save_stage 2_macros
