# areas of the bands and ends
set block [ord::get_db_block]
set core [$block getCoreArea]
set partitions [instances_of $partition_master]
set first [[lindex $partitions 0] getBBox]
set last [[lindex $partitions end] getBBox]
set halo [dbu $partition_halo]
set areas [dict create \
  west_end [list [$core xMin] [$core yMin] [expr {[$first xMin] - $halo}] [$core yMax]] \
  east_end [list [expr {[$last xMax] + $halo}] [$core yMin] [$core xMax] [$core yMax]] \
  south_band [list [$core xMin] [$core yMin] [$core xMax] [expr {[$first yMin] - $halo}]] \
  north_band [list [$core xMin] [expr {[$first yMax] + $halo}] [$core xMax] [$core yMax]]]

# registers by name
set region_of [dict create]
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lappend cells $inst
  foreach {name area_names patterns} $regions {
    if {[matches_any [$inst getName] $patterns]} {
      dict set region_of $inst $name
      break
    }
  }
}

# Every other cell follows the region that most of its neighbours hold.
# Nets of more than 32 pins, such as resets and enables, say nothing of
# where a cell belongs.
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
      continue
    }
    foreach other [$net getITerms] {
      lappend found [$other getInst]
    }
  }
  return $found
}

for {set pass 0} {$pass < 20} {incr pass} {
  set added 0
  foreach inst $cells {
    if {[dict exists $region_of $inst]} {
      continue
    }
    set votes [dict create]
    foreach other [neighbours $inst] {
      if {[dict exists $region_of $other]} {
        dict incr votes [dict get $region_of $other]
      }
    }
    if {[dict size $votes] > 0} {
      dict set region_of $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      incr added
    }
  }
  if {$added == 0} {
    break
  }
}

# cells left over sit with the pins that they connect to
foreach inst $cells {
  if {[dict exists $region_of $inst]} {
    continue
  }
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        set box [$other getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
  }
  set name [lindex $regions 0]
  if {$count > 0} {
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    foreach {region area_names patterns} $regions {
      foreach area_name $area_names {
        lassign [dict get $areas $area_name] x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set name $region
        }
      }
    }
  }
  dict set region_of $inst $name
}

set groups [dict create]
foreach {name area_names patterns} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach area_name $area_names {
    odb::dbBox_create $region {*}[dict get $areas $area_name]
  }
  dict set groups $name [odb::dbGroup_create $region $name]
}
set region_area [dict create]
foreach name [dict keys $groups] {
  dict set region_area $name 0.0
}
dict for {inst name} $region_of {
  [dict get $groups $name] addInst $inst
  dict set region_area $name [expr {[dict get $region_area $name] + [master_area [$inst getMaster]]}]
}
dict for {name area} $region_area {
  puts [format "region %s: %.0f um2 of cells" $name $area]
}
