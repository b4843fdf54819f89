source [file join [file dirname [info script]] common.tcl]

load_stage 2_macros
suppress_message PPL 70

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set tech [[ord::get_db] getTech]

proc bit_index {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[dict exists $::placed $name]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# logic column of each receiver slice: from a memory's pin edge to the next
# memory, or to the core's east edge
proc slice_centres {} {
  set centres {}
  set srams [instances_of $::sram_master]
  for {set i 0} {$i < [llength $srams]} {incr i} {
    set box [[lindex $srams $i] getBBox]
    set x0 [expr {[um [$box xMax]] + $::sram_halo_pin_edge}]
    if {$i + 1 < [llength $srams]} {
      set x1 [um [[[lindex $srams [expr {$i + 1}]] getBBox] xMin]]
    } else {
      set x1 [um [$::core xMax]]
    }
    lappend centres [expr {($x0 + $x1) / 2.0}]
  }
  return $centres
}

proc edge_layer {edge} {
  if {$edge eq "bottom" || $edge eq "top"} {
    return $::pin_layer_vertical
  }
  return $::pin_layer_horizontal
}

proc edge_pitch {edge} {
  set layer [$::tech findLayer [edge_layer $edge]]
  if {$edge eq "bottom" || $edge eq "top"} {
    set track [um [$layer getPitchX]]
  } else {
    set track [um [$layer getPitchY]]
  }
  return [expr {[dict get $::pin_pitch_tracks $edge] * $track}]
}

# a row of pins from a start position
proc place_row {edge names start} {
  set layer [edge_layer $edge]
  set pitch [edge_pitch $edge]
  set position $start
  foreach name $names {
    switch $edge {
      bottom {set location [list $position [um [$::die yMin]]]}
      top {set location [list $position [um [$::die yMax]]]}
      left {set location [list [um [$::die xMin]] $position]}
      right {set location [list [um [$::die xMax]] $position]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    dict set ::placed $name $edge
    set position [expr {$position + $pitch}]
  }
  return $position
}

proc row_length {edge count} {
  return [expr {($count - 1) * [edge_pitch $edge]}]
}

set placed [dict create]
set centre_x [expr {([um [$core xMin]] + [um [$core xMax]]) / 2.0}]

# centre groups alternate west and east
set centre_west [dict create]
set centre_east [dict create]
set side_next [dict create]

foreach group $pin_plan {
  lassign $group edge anchor patterns
  set names [ports_matching $patterns]
  if {[llength $names] == 0} {
    fail "no port matches $patterns"
  }
  set pitch [edge_pitch $edge]

  switch $anchor {
    centre {
      set length [row_length $edge [llength $names]]
      if {![dict exists $centre_west $edge]} {
        set start [snap [expr {$centre_x - $length / 2.0}] $pitch]
        set end [place_row $edge $names $start]
        dict set centre_west $edge $start
        dict set centre_east $edge $end
        dict set side_next $edge west
      } elseif {[dict get $side_next $edge] eq "west"} {
        set start [expr {[dict get $centre_west $edge] - $length - 2 * $pitch}]
        place_row $edge $names $start
        dict set centre_west $edge $start
        dict set side_next $edge east
      } else {
        set start [expr {[dict get $centre_east $edge] + $pitch}]
        dict set centre_east $edge [place_row $edge $names $start]
        dict set side_next $edge west
      }
    }
    slice {
      set centres [slice_centres]
      set per_slice [expr {[llength $names] / [llength $centres]}]
      set by_bit [lsort -integer -index 0 [lmap name $names {list [bit_index $name] $name}]]
      for {set r 0} {$r < [llength $centres]} {incr r} {
        set slice_names [lmap pair [lrange $by_bit [expr {$r * $per_slice}] [expr {($r + 1) * $per_slice - 1}]] {lindex $pair 1}]
        set start [snap [expr {[lindex $centres $r] - [row_length $edge $per_slice] / 2.0}] $pitch]
        place_row $edge $slice_names $start
      }
    }
    under {
      # each bit right under or over the partition pin that it feeds
      set partition_port [lindex $group 3]
      set partitions [instances_of $partition_master]
      set master [[lindex $partitions 0] getMaster]
      set width [llength [lsearch -all -glob [lmap mterm [$master getMTerms] {$mterm getName}] "$partition_port\\\[*"]]
      foreach name $names {
        set bit [bit_index $name]
        set inst [lindex $partitions [expr {$bit / $width}]]
        set iterm [$inst findITerm "$partition_port\[[expr {$bit % $width}]\]"]
        if {$iterm eq "NULL"} {
          fail "no pin $partition_port for $name"
        }
        set pin_box [$iterm getBBox]
        place_row $edge [list $name] [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
      }
    }
    south {
      if {![dict exists $side_next $edge]} {
        dict set side_next $edge [snap [expr {[um [$core yMin]] + $pitch}] $pitch]
      }
      dict set side_next $edge [expr {[place_row $edge $names [dict get $side_next $edge]] + $pitch}]
    }
    default {
      fail "unknown pin anchor $anchor"
    }
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && ![dict exists $placed [$bterm getName]]} {
    fail "port [$bterm getName] has no place in the pin plan"
  }
}

save_stage 3_pins
