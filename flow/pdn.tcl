source [file join [file dirname [info script]] common.tcl]

load_stage 4_scan_swap

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
if {[info exists top_strap_layer]} {
  define_pdn_grid -name core -voltage_domains CORE
} else {
  define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
}
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# At the top the pitch divides the partitions' spacing, so that a VSS and a
# VDD strap fall into every channel, a quarter pitch either side of its
# middle and clear of the partitions' halos. A second strap pattern on the
# layer would not be built.
set pitch $strap_pitch
set offset [expr {$strap_pitch / 4.0}]
if {[info exists partition_master]} {
  set partitions [instances_of $partition_master]
  set spacing [um [expr {[[[lindex $partitions 1] getBBox] xMin] - [[[lindex $partitions 0] getBBox] xMin]}]]
  set gap [expr {$spacing - [um [[[lindex $partitions 0] getBBox] dx]]}]
  set clearance [um [[[[ord::get_db] getTech] findLayer $strap_layer] getSpacing]]
  set widest [expr {min($strap_pitch, 4.0 * ($gap / 2.0 - $partition_halo - 2 * $clearance - $strap_width / 2.0))}]
  set pitch [snap [expr {$spacing / ceil($spacing / $widest)}] 0.01]
  set channel_middle [expr {[um [[[lindex $partitions 0] getBBox] xMax]] + $gap / 2.0 - [um [$core xMin]]}]
  set offset [snap [expr {fmod($channel_middle - $pitch / 4.0, $pitch)}] 0.01]
}
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $pitch \
  -offset $offset -spacing [expr {$pitch / 2.0 - $strap_width}]
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# strap pair centred on a line, VSS first
# The offset counts to the centre line of the first strap. The top's pairs
# are TopMetal2 straps wider than 5 um that run the strip's length, so
# their gap is TopMetal2's wide-line spacing (TM2.bR).
if {[info exists top_strap_layer]} {
  set pair_gap $wide_spacing
}
proc strap_pair {grid layer centre width} {
  set offset [snap [expr {$centre - ($width + $::pair_gap) / 2.0}] 0.01]
  add_pdn_stripe -grid $grid -layer $layer -nets {VSS VDD} -width $width -spacing $::pair_gap -number_of_straps 1 \
    -offset $offset -pitch [expr {4 * ($width + $::pair_gap)}]
}

if {[info exists top_strap_layer]} {
  # strip-long pairs: centreline, bands, partition edges and between
  set partition_y0 [um [[[lindex $partitions 0] getBBox] yMin]]
  set partition_y1 [um [[[lindex $partitions 0] getBBox] yMax]]
  set centre_y [expr {($core_y0 + $core_y1) / 2.0}]
  strap_pair core $top_strap_layer [expr {$centre_y - $core_y0}] $centre_strap_width
  # The grid's check on the far end of a pair counts the offset as the
  # first strap's edge, so a band's pair takes at most a third of it.
  foreach {band_y0 band_y1} [list $core_y0 $partition_y0 $partition_y1 $core_y1] {
    set width [expr {min($band_strap_width, floor(($band_y1 - $band_y0 - $pair_gap) / 3.0))}]
    strap_pair core $top_strap_layer [expr {($band_y0 + $band_y1) / 2.0 - $core_y0}] $width
  }
  set first [expr {$partition_y0 + $top_strap_width + $partition_edge_strap}]
  set last [expr {$partition_y1 - $top_strap_width - $partition_edge_strap}]
  foreach {from to} [list $first $centre_y $centre_y $last] {
    set count [expr {max(1, int(ceil(abs($to - $from) / $top_strap_pitch)))}]
    for {set i 0} {$i < $count} {incr i} {
      strap_pair core $top_strap_layer [expr {$from + $i * ($to - $from) / $count - $core_y0}] $top_strap_width
    }
  }
  add_pdn_connect -grid core -layers [list $strap_layer $top_strap_layer]

  # The partitions' supply pins on TopMetal1 meet the straps above them.
  define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE
  add_pdn_connect -grid partitions -layers [list $strap_layer $top_strap_layer]
}

# Each memory's supply pins run on Metal4 parallel to the rails, so no
# crossing reaches them. A Metal5 strap is laid over every pin shape and
# joined to the straps above. The offset counts to a strap's centre line.
proc pin_shapes {inst layer_name} {
  set shapes {}
  set transform [odb::dbTransform]
  $transform setOrient [$inst getOrient]
  $transform setOffset [$inst getOrigin]
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [[$iterm getNet] getName]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        set rect [$box getBox]
        $transform apply $rect
        lappend shapes [list $net $rect]
      }
    }
  }
  return $shapes
}

set groups [dict create]
foreach inst [instances_of $sram_master] {
  dict lappend groups [list [[$inst getMaster] getName] [$inst getOrient]] $inst
}

# one memory grid per master and orientation
set index 0
dict for {key insts} $groups {
  lassign $key master orientation
  set inst [lindex $insts 0]
  set grid macro_$index
  define_pdn_grid -name $grid -macro -cells $master -orient $orientation -voltage_domains CORE
  set origin [[$inst getBBox] yMin]
  foreach shape [pin_shapes $inst Metal4] {
    lassign $shape net rect
    set width [um [expr {[$rect yMax] - [$rect yMin]}]]
    add_pdn_stripe -grid $grid -layer $macro_strap_layer -nets $net -width $width \
      -offset [expr {[um [expr {[$rect yMin] - $origin}]] + $width / 2.0}] -pitch [um [[$inst getBBox] dy]] -number_of_straps 1
  }
  add_pdn_connect -grid $grid -layers [list Metal4 $macro_strap_layer]
  add_pdn_connect -grid $grid -layers [list $macro_strap_layer $strap_layer]
  incr index
}

pdngen

# landing stripes, cut straps and bridges
if {[info exists top_strap_layer]} {
  source $flow_dir/landing.tcl
}

check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 5_pdn
