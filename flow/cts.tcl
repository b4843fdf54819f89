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

# partition clock delay
# The tree builder balances the top's registers against the latest register
# of each partition's timing view. With the clock gates the partition's
# registers spread more, so the latest lies well behind their mean, and the
# first tree put the partitions' registers about 0.4 ns ahead of the top's
# at the sign-off's slow corner. Buffers at each partition clock pin move it
# later by partition_clock_delay, measured at the slow corner.
if {[info exists partition_clock_delay]} {
  set ::clock_tree_built 1
  estimate_parasitics -placement
  set block [ord::get_db_block]
  foreach partition [instances_of $partition_master] {
    set iterm [$partition findITerm $partition_clock_pin]
    set pin_name [$partition getName]/$partition_clock_pin
    set start [late_arrival $iterm]
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set added 0
    while {[late_arrival $iterm] - $start < $partition_clock_delay} {
      if {$added >= $partition_delay_buffers_max} {
        fail "$pin_name: $added buffers added [format %.3f [expr {[late_arrival $iterm] - $start}]] ns, short of $partition_clock_delay ns"
      }
      regsub -all {[^A-Za-z0-9_]} [$partition getName] _ name
      insert_buffer -net [[$iterm getNet] getName] -load_pins [get_pins $pin_name] -buffer_cell $partition_delay_buffer \
        -buffer_name partition_delay_${name}_$added -net_name partition_delay_${name}_${added}_net \
        -location [list [um $pin_x] [expr {[um $pin_y] - 10.0}]]
      incr added
      estimate_parasitics -placement
    }
    set slew [get_property [get_pins $pin_name] slew_max]
    if {$slew > $partition_delay_slew_max} {
      fail [format "%s: slew %.3f ns after the delay buffers, over %.3f ns" $pin_name $slew $partition_delay_slew_max]
    }
    puts [format "partition clock delay: %s later by %.3f ns with %d buffers, slew %.3f ns" $pin_name [expr {[late_arrival $iterm] - $start}] $added $slew]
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
