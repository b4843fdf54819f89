source [file join [file dirname [info script]] common.tcl]

load_stage 8_detail_place $repair_corners
read_constraints
set_layer_limits
estimate_parasitics -placement

# clock gates and the clock mux of the RTL
set kept [instances_of $clock_gate_master]
foreach gate $kept {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $clock_mux_master} {
      lappend kept [$iterm getInst]
    }
  }
}
set kept [lsort -unique $kept]
set kept_masters [lmap inst $kept {$inst getMaster}]
set kept_masters_of_mux {}
foreach inst $kept {
  if {[[$inst getMaster] getName] ne $clock_gate_master} {
    continue
  }
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $clock_mux_master} {
      lappend kept_masters_of_mux $inst
    }
  }
}

# gates beside their banks
# Each functional gate is moved to the centre of the clock pins that it
# drives, so that its gated net stays short. The gates of the clock mux stay
# where placement put them.
set functional_gates {}
foreach gate [instances_of $clock_gate_master] {
  if {[lsearch -exact $kept_masters_of_mux $gate] < 0} {
    lappend functional_gates $gate
  }
}
set gate_moves {}
foreach gate $functional_gates {
  set pins [gated_clock_pins $gate]
  if {[llength $pins] == 0} {
    fail "clock gate [$gate getName] drives no clock pin"
  }
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [[$iterm getInst] getOrigin] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  lassign [$gate getOrigin] old_x old_y
  lappend gate_moves [um [expr {abs($x - $old_x) + abs($y - $old_y)}]]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
if {[llength $functional_gates] > 0} {
  detailed_placement
  set gate_moves [lsort -real $gate_moves]
  puts [format "clock gates: %d placed at the centre of their banks, moves of median %.1f and at most %.1f um" \
    [llength $functional_gates] [lindex $gate_moves [expr {[llength $gate_moves] / 2}]] [lindex $gate_moves end]]
}

# partition clocks
# The partitions' clock pins are taken off the clock for the tree builder and
# fed after it. Left as sinks, the builder balanced the top against each
# partition's latest register, and one placement put u_rxquad2 and u_rxquad3
# behind a branch through the east end, 0.45 ns after u_rxquad0 and
# u_rxquad1, with the top's registers delayed to match and a skew of
# 0.768 ns at the slow corner.
set partition_clock_feeds {}
if {[info exists partition_clock_pin]} {
  foreach partition [instances_of $partition_master] {
    set iterm [$partition findITerm $partition_clock_pin]
    lappend partition_clock_feeds $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# tree
# With the clock gates and the mux dont_touch, the tree builder delays the
# whole sample clock by about 0.4 ns. They are held only after the tree, and
# any cell that it resized goes back to the RTL's.
set leaf_options [expr {[info exists cts_leaf_buffer] ? [list -sink_clustering_buffer $cts_leaf_buffer] : {}}]
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter -max_skew $cts_max_skew \
  {*}$leaf_options -no_gate_clones
report_cts
foreach inst $kept master $kept_masters {
  if {[$inst getMaster] ne $master} {
    $inst swapMaster $master
  }
  set_dont_touch [$inst getName]
}

# gated clocks
# The library has one clock gate, of the smallest drive, and the tree builder
# may leave a small gated clock on the gate's own output. Such a net gets
# buffers of its own, a buffer to each cluster of clock pins, to keep the
# clock-pin slew and fanout limits.
set gated_buffers 0
set gated_nets 0
foreach gate $functional_gates {
  set net [[$gate findITerm GCLK] getNet]
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  set masters [lmap iterm $loads {[[$iterm getInst] getMaster] getName}]
  if {[llength [lsearch -all -regexp $masters $clock_buffer_pattern]] > 0} {
    continue
  }
  set loads [lsort -command compare_x $loads]
  set groups [expr {([llength $loads] + $cts_cluster_size - 1) / $cts_cluster_size}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set names [lmap iterm $group {
      get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
    insert_buffer -net [$net getName] -load_pins $names -buffer_cell $gated_clock_buffer \
      -buffer_name gated_clock_buffer_$gated_buffers -net_name gated_clock_net_$gated_buffers
    incr gated_buffers
  }
  incr gated_nets
}
if {[llength $functional_gates] > 0} {
  detailed_placement
  puts "gated clocks: $gated_buffers buffers on $gated_nets of [llength $functional_gates] gated nets"
}

proc late_arrival {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  utl::teeStringBegin
  report_arrival -scene slow -digits 4 [get_pins $name]
  set text [utl::teeStringEnd]
  if {![regexp {\^\) r [0-9.-]+:([0-9.-]+)} $text -> late]} {
    fail "no rising clock arrival at $name"
  }
  return $late
}

# partition clock feeds
# Each partition's clock pin gets a chain of its own, a buffer at each end
# and every partition_clock_hop between, from the net of the tree that can
# reach the pin in time, and then delay buffers at the pin until the
# partition's registers, partition_latency behind the pin, sit at the top
# registers' mean arrival at the slow corner once routed. Only nets of the
# tree's own polarity below the root through buffers and inverters, with
# room for one more load and an arrival no later than
# partition_clock_feed_latest, can feed a chain.
proc tree_nets {root} {
  set found [list $root 0]
  set queue [list $root 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net inverted]
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal] || ![regexp $::clock_buffer_pattern $master]} {
        continue
      }
      set polarity [expr {$inverted ^ [string match *inv* $master]}]
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [$output getNet] $polarity
          lappend queue [$output getNet] $polarity
        }
      }
    }
  }
  return $found
}

# A chain runs upright from its feed to the partitions' south edges, then
# along them, so a feed whose upright leg would cross a partition is left out.
proc crosses_partition {x y pin_y} {
  foreach partition [instances_of $::partition_master] {
    set box [$partition getBBox]
    if {$x > [$box xMin] && $x < [$box xMax] && max($y, $pin_y) > [$box yMin] && min($y, $pin_y) < [$box yMax]} {
      return 1
    }
  }
  return 0
}

if {[llength $partition_clock_feeds] > 0} {
  set ::clock_tree_built 1
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster $partition_clock_buffer]
  set latency_file $build_root/$partition_master/pnr/reports/register_latency.txt
  if {![file exists $latency_file] || ![regexp "^$partition_clock_pin slow (\\S+)" [read [open $latency_file]] -> partition_latency]} {
    fail "no slow-corner register latency of $partition_master in $latency_file"
  }
  set target [expr {[mean_clock_arrival $partition_clock_pin slow] - $partition_latency + $partition_clock_routing_lag}]
  puts [format "partition clock feeds: pins aimed at %.3f ns, %.3f ns ahead of the top's mean and %.3f ns behind for routing" $target $partition_latency $partition_clock_routing_lag]

  # candidate nets with their driver's place and arrival
  set candidates {}
  foreach {iterm root} $partition_clock_feeds {
    foreach {net inverted} [tree_nets $root] {
      set loads [lmap load [$net getITerms] {if {[$load isOutputSignal]} continue; set load}]
      if {$inverted || [llength $loads] == 0 || [llength $loads] >= $cts_cluster_size} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        lassign [[lindex $loads 0] getAvgXY] ok x y
        set arrival [late_arrival [lindex $loads 0]]
      } else {
        lassign [$driver getAvgXY] ok x y
        set arrival [late_arrival $driver]
      }
      if {$arrival > $partition_clock_feed_latest} {
        continue
      }
      lappend candidates [list $net $x $y $arrival]
    }
    break
  }

  foreach {iterm root} $partition_clock_feeds {
    set partition [$iterm getInst]
    regsub -all {[^A-Za-z0-9_]} [$partition getName] _ name
    set pin_name [$partition getName]/$partition_clock_pin
    lassign [$iterm getAvgXY] ok pin_x pin_y

    # The latest feed that the chain still brings in before the target, or
    # else the earliest, at most partition_clock_late_max after it.
    set best ""
    set earliest ""
    foreach candidate $candidates {
      lassign $candidate net x y arrival
      if {[llength [$net getITerms]] > $cts_cluster_size || [crosses_partition $x $y [expr {$pin_y - int(10.0 * $dbu)}]]} {
        continue
      }
      set length [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      set hops [expr {max(1, int(ceil(double($length) / ($partition_clock_hop * $dbu))))}]
      set estimate [expr {$arrival + ($hops + 1) * $partition_clock_hop_delay}]
      set feed [list $net $x $y $hops $estimate $length]
      if {$estimate <= $target && ($best eq "" || $estimate > [lindex $best 4])} {
        set best $feed
      }
      if {$earliest eq "" || $estimate < [lindex $earliest 4]} {
        set earliest $feed
      }
    }
    if {$best eq ""} {
      set best $earliest
    }
    if {$best eq "" || [lindex $best 4] > $target + $partition_clock_late_max} {
      fail [format "%s: no net of the tree reaches the pin by %.3f ns" $pin_name [expr {$target + $partition_clock_late_max}]]
    }
    lassign $best net feed_x feed_y hops estimate length
    set lane_y [expr {$pin_y - int(10.0 * $dbu)}]

    for {set hop 0} {$hop <= $hops} {incr hop} {
      set buffer [odb::dbInst_create $block $buffer_master partition_clock_${name}_$hop]
      set next [odb::dbNet_create $block partition_clock_${name}_${hop}_net]
      $next setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $next
      set along [expr {double($length) * $hop / $hops}]
      # the last stands beside the pin, whose view carries the wire inside
      set rise [expr {abs($lane_y - $feed_y)}]
      if {$along <= $rise} {
        set x $feed_x
        set y [expr {$feed_y + ($lane_y > $feed_y ? $along : -$along)}]
      } else {
        set x [expr {$feed_x + ($pin_x > $feed_x ? $along - $rise : $rise - $along)}]
        set y $lane_y
      }
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      set net $next
    }
    $iterm connect $net
    estimate_parasitics -placement
    set start [late_arrival $iterm]

    set added 0
    while {[late_arrival $iterm] < $target} {
      if {$added >= $partition_delay_buffers_max} {
        fail [format "%s: %d delay buffers give %.3f ns, short of %.3f ns" $pin_name $added [late_arrival $iterm] $target]
      }
      insert_buffer -net [[$iterm getNet] getName] -load_pins [get_pins $pin_name] -buffer_cell $partition_delay_buffer \
        -buffer_name partition_delay_${name}_$added -net_name partition_delay_${name}_${added}_net \
        -location [list [um $pin_x] [expr {[um $pin_y] - 10.0}]]
      incr added
      estimate_parasitics -placement
    }
    set slew [get_property [get_pins $pin_name] slew_max]
    if {$slew > $partition_delay_slew_max} {
      fail [format "%s: slew %.3f ns at the pin, over %.3f ns" $pin_name $slew $partition_delay_slew_max]
    }
    puts [format "partition clock feeds: %s at %.3f ns, %d buffers over %.0f um from a net at %.3f ns (%.3f ns at the pin) and %d delay buffers, slew %.3f ns" \
      $pin_name [late_arrival $iterm] [expr {$hops + 1}] [um $length] [expr {$estimate - ($hops + 1) * $partition_clock_hop_delay}] $start $added $slew]
  }
  detailed_placement
}

# early branch
# The registers behind these ports take their clock from a buffer high in
# the tree, so that they switch ahead of the mean arrival by about the lead.
if {[info exists early_branch_ports]} {
  set ::clock_tree_built 1
  estimate_parasitics -placement
  set block [ord::get_db_block]


  set registers [lmap cell [get_fanin -to [get_ports $early_branch_ports] -startpoints_only -only_cells -flat] {
    $block findInst [get_full_name $cell]
  }]
  set clock_pins [lmap inst $registers {$inst findITerm $scan_clock_pin}]
  set target [expr {[mean_clock_arrival $early_branch_clock slow] - $early_branch_lead}]

  # Climb from the first register towards the root and keep the last net
  # of the register's own polarity that is early enough for one buffer.
  set net [[lindex $clock_pins 0] getNet]
  set inverted 0
  set tap ""
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    if {!$inverted && [late_arrival $driver] + $early_branch_buffer_delay <= $target} {
      set tap $net
      break
    }
    if {[string match *inv* [[[$driver getInst] getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  if {$tap eq ""} {
    fail "no net of the tree is early enough for [llength $registers] registers behind $early_branch_ports"
  }

  # The branch's wire joins the tap's net, so a weaker driver there is raised
  # to the tap strength.
  set tap_driver [[$tap getFirstOutput] getInst]
  if {[regexp {^sg13g2_(buf|inv)_(\d+)$} [[$tap_driver getMaster] getName] -> kind drive] && $drive < $early_branch_tap_drive} {
    $tap_driver swapMaster [[ord::get_db] findMaster sg13g2_${kind}_$early_branch_tap_drive]
    puts "early branch: [$tap_driver getName] raised to sg13g2_${kind}_$early_branch_tap_drive"
  }

  set branch [odb::dbInst_create $block [[ord::get_db] findMaster $early_branch_buffer] early_branch]
  set branch_net [odb::dbNet_create $block early_branch_clock]
  $branch_net setSigType CLOCK
  [$branch findITerm A] connect $tap
  [$branch findITerm X] connect $branch_net
  set x 0
  set y 0
  foreach iterm $clock_pins {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $branch_net
    # leaf buffers left without loads go
    if {[llength [$old getITerms]] == 1} {
      set leaf [[$old getFirstOutput] getInst]
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $old
    }
    lassign [[$iterm getInst] getOrigin] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  $branch setLocation [expr {$x / [llength $clock_pins]}] [expr {$y / [llength $clock_pins]}]
  $branch setPlacementStatus PLACED
  detailed_placement
  puts "early branch: [llength $registers] registers from [$tap getName], aim [format %.3f $target] ns"
}

# SRAM clocks
# Each SRAM takes its clock from a buffer of its own on a net higher in the
# tree, sram_clock_levels drivers above its leaf and of the leaf's polarity,
# so that it is clocked ahead of the registers around it. Its inputs then
# need fewer delay cells for their hold, and its read path has more time.
if {[info exists sram_clock_levels]} {
  set block [ord::get_db_block]
  set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }]
  set lifted 0
  foreach inst $macros {
    set pins [lmap iterm [$inst getITerms] {
      if {![string match *CLK [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      set iterm
    }]
    if {[llength $pins] == 0} {
      continue
    }
    set net [[lindex $pins 0] getNet]
    set climbed 0
    set inverted 0
    set tap ""
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      if {[string match *inv* [[[$driver getInst] getMaster] getName]]} {
        set inverted [expr {!$inverted}]
      }
      set net [[[$driver getInst] findITerm A] getNet]
      if {$net eq "NULL"} {
        break
      }
      incr climbed
      if {$climbed >= $sram_clock_levels && !$inverted} {
        set tap $net
        break
      }
    }
    if {$tap eq ""} {
      fail "no net of the tree lies $sram_clock_levels drivers above the clock of [$inst getName]"
    }
    regsub -all {[^A-Za-z0-9_]} [$inst getName] _ name
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_$name]
    set branch [odb::dbNet_create $block sram_clock_${name}_net]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm X] connect $branch
    foreach iterm $pins {
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $branch
      # leaf cells left without loads go
      if {[llength [$old getITerms]] == 1} {
        odb::dbInst_destroy [[$old getFirstOutput] getInst]
        odb::dbNet_destroy $old
      }
      incr lifted
    }
    lassign [[lindex $pins 0] getAvgXY] ok x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set loads [expr {[llength [$tap getITerms]] - 1}]
    if {$loads > $cts_cluster_size} {
      fail "[$tap getName] drives $loads pins with the SRAM clock buffers, over the fanout limit of $cts_cluster_size"
    }
  }
  detailed_placement
  puts "sram clocks: $lifted clock pins of [llength $macros] SRAMs on buffers $sram_clock_levels drivers up the tree"
}

# small clocks
# The tree builder may leave a clock of ten registers or fewer on its
# port's net, which sign-off counts as a clock without a tree.
set block [ord::get_db_block]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[llength [lsearch -all -regexp $loads $clock_buffer_pattern]] == 0} {
      insert_buffer -net [$net getName] -buffer_cell $small_clock_buffer \
        -buffer_name [$net getName]_root -net_name [$net getName]_root
      puts "clock [get_name $clock]: root buffer added for [llength $loads] loads"
    }
  }
}

# Port budgets count from the mean arrival of the tree, so the constraints
# are read again once it stands.
set ::clock_tree_built 1
read_constraints
add_port_hold_margin
set_propagated_clock [all_clocks]
add_test_modes
estimate_parasitics -placement

# repair
repair_drv -max_wire_length $max_wire_length
repair_setup $setup_margin
repair_hold $hold_margin
share_ties
detailed_placement
check_placement -verbose

report_clock_skew
report_clock_latency
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
save_stage 9_cts
