source [file join [file dirname [info script]] common.tcl]

# Functional ECO on the routed partition: the patch's cells go in beside the
# cells they connect to, every start cell stays where it is, and only nets
# whose pins changed lose their wires.
set patch_file $::env(ECO_PATCH)
load_stage 12_final $repair_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
add_test_modes
set_layer_limits
set report_dir $result_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]
set changes [open $report_dir/eco_changes.txt w]

set start_cells [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
  }
}

remove_fillers
global_route -start_incremental

# nets whose pins change lose their wires before the incremental route
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    fail "patch: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "patch: no cell $name"
  }
  return $inst
}

# read the patch
set removals {}
set additions {}
set reconnections {}
set new_nets {}
set current ""
set input [open $patch_file r]
while {[gets $input line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    "" - "#" - endpoint {}
    remove { lappend removals [lrange $words 1 2] }
    net { lappend new_nets [lindex $words 1] }
    cell - register {
      set current [llength $additions]
      lappend additions [list [lindex $words 0] [lindex $words 1] [lindex $words 2] {}]
    }
    pin {
      set entry [lindex $additions $current]
      lset additions $current 3 [concat [lindex $entry 3] [list [lindex $words 1] [lindex $words 2]]]
    }
    reconnect { lappend reconnections [lrange $words 1 4] }
    default { fail "patch: cannot read '$line'" }
  }
}
close $input
if {[llength $additions] == 0 && [llength $removals] == 0} {
  fail "patch $patch_file holds no change"
}

# removed cells, with their input nets
foreach removal $removals {
  lassign $removal name master_name
  set inst [find_inst $name]
  if {[[$inst getMaster] getName] ne $master_name} {
    fail "patch: $name is [[$inst getMaster] getName], not $master_name"
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  puts $changes "removed $name [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
}

foreach name $new_nets {
  if {[$block findNet $name] ne "NULL"} {
    fail "patch: net $name already exists"
  }
  odb::dbNet_create $block $name
  puts $changes "net added $name"
}

# added cells; registers are scan twins, stitched once placed
set added {}
set registers {}
set tree_pins {}
foreach addition $additions {
  lassign $addition kind name master_name connections
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail "patch: no cell master $master_name"
  }
  if {$kind eq "register"} {
    set master [scan_twin $master]
    if {$master eq ""} {
      fail "patch: $master_name has no scan twin"
    }
    lappend registers $name
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend added $inst
  foreach {pin net_name} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "patch: [$master getName] has no pin $pin"
    }
    if {[string match tree:* $net_name]} {
      lappend tree_pins [list $inst $pin [string range $net_name 5 end]]
      continue
    }
    set net [find_net $net_name]
    $iterm connect $net
    touch $net
  }
  puts $changes "added $name [$master getName]"
}

foreach reconnection $reconnections {
  lassign $reconnection name pin before after
  set iterm [[find_inst $name] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $before} {
    fail "patch: $name/$pin is not on $before"
  }
  $iterm disconnect
  $iterm connect [find_net $after]
  touch $net
  touch [find_net $after]
  puts $changes "reconnected $name/$pin from $before to $after"
}

# nets left with no pin at all
set nets_removed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr nets_removed
  }
}

# Each new cell goes to the weighted middle of the pins it connects to, a net
# of n pins pulling with 1/(n-1), so that a broadcast pulls little and a
# point-to-point net, such as a macro's read data, pulls hard. New cells that
# connect only to other new cells get a place in later rounds, and every
# place is refined over the rounds.
set added_names [dict create]
foreach inst $added {
  dict set added_names [$inst getName] $inst
}
set places [dict create]
for {set round 0} {$round < 40} {incr round} {
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set weight 0.0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set others [$net getITerms]
      set pull [expr {1.0 / max(1, [llength $others] - 1)}]
      foreach other $others {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        set name [$neighbour getName]
        if {[dict exists $added_names $name]} {
          if {![dict exists $places $name]} {
            continue
          }
          lassign [dict get $places $name] x y
        } else {
          set box [$other getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
          set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        }
        set sum_x [expr {$sum_x + $pull * $x}]
        set sum_y [expr {$sum_y + $pull * $y}]
        set weight [expr {$weight + $pull}]
      }
    }
    if {$weight > 0} {
      dict set places [$inst getName] [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]]
    }
  }
}
if {[dict size $places] < [llength $added]} {
  fail "patch: [expr {[llength $added] - [dict size $places]}] new cells connect to no placed cell"
}
foreach inst $added {
  lassign [dict get $places [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# The pins that a tree feeds (clock, reset) join the nearest leaf net of the
# same tree that has room under the fanout limit.
set fanout_limit 8
proc tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc nearest_insts {inst filter} {
  set origin [$inst getLocation]
  set found {}
  foreach other [$::block getInsts] {
    if {$other eq $inst || ![{*}$filter $other]} {
      continue
    }
    set location [$other getLocation]
    set distance [expr {abs([lindex $location 0] - [lindex $origin 0]) + abs([lindex $location 1] - [lindex $origin 1])}]
    lappend found [list $distance $other]
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

proc is_start_flop {inst} {
  return [expr {[dict exists $::start_cells [$inst getName]] && [[$inst getMaster] isSequential] && [$inst findITerm $::scan_data_pin] ne "NULL"}]
}

proc borrow_net {inst pin root} {
  foreach other [nearest_insts $inst is_start_flop] {
    set iterm [$other findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getITerms]] - 1 < $::fanout_limit && [tree_root $net] eq $root} {
      return $net
    }
  }
  fail "patch: no net of the $root tree with room near [$inst getName]"
}

foreach entry $tree_pins {
  lassign $entry inst pin root
  set net [borrow_net $inst $pin $root]
  [$inst findITerm $pin] connect $net
  touch $net
  puts $changes "tree [$inst getName]/$pin on [$net getName] ($root)"
}

# new registers join the chain of the nearest flop whose scan successor is a flop
set scan_enable_root $scan_enable_port
foreach name $registers {
  set inst [find_inst $name]
  set net [borrow_net $inst $scan_enable_pin $scan_enable_root]
  [$inst findITerm $scan_enable_pin] connect $net
  touch $net
  puts $changes "scan enable $name/$scan_enable_pin on [$net getName]"

  set link ""
  foreach other [nearest_insts $inst is_start_flop] {
    set out_net [[$other findITerm $scan_out_pin] getNet]
    if {$out_net eq "NULL"} {
      continue
    }
    foreach iterm [$out_net getITerms] {
      if {[[$iterm getMTerm] getName] eq $scan_data_pin && [is_start_flop [$iterm getInst]]} {
        set link [list $other $out_net $iterm]
        break
      }
    }
    if {$link ne ""} {
      break
    }
  }
  if {$link eq ""} {
    fail "patch: no chain link near $name"
  }
  lassign $link previous out_net successor_pin
  [$inst findITerm $scan_data_pin] connect $out_net
  $successor_pin disconnect
  $successor_pin connect [[$inst findITerm $scan_out_pin] getNet]
  touch $out_net
  puts $changes "scan $name between [$previous getName] and [[$successor_pin getInst] getName]"
  # the start flops stay the chain's anchors: a later register goes after this one
  dict set start_cells $name PLACED
}

# legal places for the new cells only
proc lock_start_cells {status} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name] && [lsearch -exact $::registers $name] < 0} {
      if {$status eq "LOCKED"} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus LOCKED
        }
      } elseif {[$inst getPlacementStatus] eq "LOCKED" && [dict get $::start_cells $name] eq "PLACED"} {
        $inst setPlacementStatus PLACED
      }
    }
  }
}

lock_start_cells LOCKED
detailed_placement
lock_start_cells PLACED
check_placement -verbose

# repair of the patch's own paths; start cells are left as they are
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [lsearch -exact $registers [$inst getName]] < 0} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![string match eco_net_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
report_checks -path_delay max -fields {cap slew fanout} -digits 3
report_checks -path_delay min -digits 3
set before_repair [llength [$block getInsts]]
set patch_names [lmap inst $added {$inst getName}]
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
puts "eco: [expr {[llength [$block getInsts]] - $before_repair}] cells added by repair"
set added {}
foreach name $patch_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts $changes "repair removed $name"
  } else {
    lappend added $inst
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [lsearch -exact $added $inst] < 0} {
    puts $changes "repair [$inst getName] [[$inst getMaster] getName]"
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
lock_start_cells LOCKED
detailed_placement
lock_start_cells PLACED
check_placement -verbose

# Nets of moved start cells would need new wires too; none may move.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [lsearch -exact $registers [$inst getName]] < 0 && [$inst getPlacementStatus] eq "NONE"} {
    fail "start cell [$inst getName] lost its place"
  }
}

set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
close $changes
puts "eco: [llength $added] cells added, [llength $removals] removed, [llength $reconnections] pins reconnected, $nets_removed nets removed, $rerouted nets to route"
save_stage 13_eco_patch
