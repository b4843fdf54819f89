source [file join [file dirname [info script]] common.tcl]

load_stage 6_global_place
read_constraints

set block [ord::get_db_block]
set net_count 0

proc new_net {} {
  incr ::net_count
  return [odb::dbNet_create $::block scan_net_$::net_count]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Clocks are looked up before the first edit, which would else make the
# timer update for every flop.
proc pin_clock {inst pin} {
  set clocks [get_property [get_pins [$inst getName]/$pin] clocks]
  if {[llength $clocks] != 1} {
    fail "[$inst getName]/$pin has [llength $clocks] clocks"
  }
  return [get_property [lindex $clocks 0] name]
}

proc place_at {inst iterm} {
  set box [$iterm getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
}

# lockup latch, open while the earlier clock is low
set lockups 0
proc lockup {from_inst from_pin clock_pin data_net} {
  incr ::lockups
  set name scan_lockup_$::lockups
  set latch [odb::dbInst_create $::block [[ord::get_db] findMaster $::lockup_master] $name]
  set tie [odb::dbInst_create $::block [[ord::get_db] findMaster $::tie_high_master] ${name}_tie]
  set tie_net [new_net]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect [[$from_inst findITerm $clock_pin] getNet]
  set out [new_net]
  [$latch findITerm Q] connect $out
  place_at $latch [$from_inst findITerm $from_pin]
  place_at $tie [$from_inst findITerm $from_pin]
  return $out
}

# constant left without readers
proc drop_constant {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match $::tie_cell_pattern [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# An element is an instance with its scan input, scan output, clock pin and
# clock, and where the scan output is on another instance, that one. A
# partition boundary gets a lockup latch as a change of clock does.
proc stitch {chain elements} {
  set data [port_net $::scan_in_port\[$chain\]]
  set previous {}
  foreach element $elements {
    lassign $element inst in_pin out_pin clock_pin clock out_inst
    if {$out_inst eq ""} {
      set out_inst $inst
    }
    if {[llength $previous] > 0} {
      lassign $previous last_inst last_in last_out last_clock_pin last_clock last_out_inst
      if {$last_out_inst ne ""} {
        set last_inst $last_out_inst
      }
      if {$last_clock ne $clock || [[$last_inst getMaster] isBlock] || [[$inst getMaster] isBlock]} {
        set data [lockup $last_inst $last_out $last_clock_pin $data]
      }
    }
    set iterm [$inst findITerm $in_pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $iterm disconnect
      drop_constant $old
    }
    $iterm connect $data
    set data [output_net $out_inst $out_pin]
    set previous $element
  }
  set out [$::block findBTerm $::scan_out_port\[$chain\]]
  set old [$out getNet]
  $out disconnect
  if {[info exists ::scan_out_gate]} {
    set data [gate_scan_out $chain $out $data]
  }
  $out connect $data
  if {$old ne "NULL"} {
    drop_dead $old
  }
}

# A scan output that must rest at 0 outside scan gets an AND gate with the
# test mode port, as the RTL has it, and a buffer next to the port. The port
# buffering of placement passes over it, because the functional constraints
# hold it at 0.
proc gate_scan_out {chain port data} {
  lassign $::scan_out_gate master data_pin enable_pin out_pin enable_port buffer_master
  set gate [odb::dbInst_create $::block [[ord::get_db] findMaster $master] scan_out_gate_$chain]
  [$gate findITerm $data_pin] connect $data
  [$gate findITerm $enable_pin] connect [port_net $enable_port]
  set gated [new_net]
  [$gate findITerm $out_pin] connect $gated
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $buffer_master] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $gated
  set buffered [new_net]
  [$buffer findITerm X] connect $buffered

  set box [$port getBBox]
  set core [$::block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  foreach inst [list $gate $buffer] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $buffered
}

# A net left without readers goes, with its driver where that is a tie or a
# gate whose outputs nobody reads, and so on back through the gate's inputs.
proc drop_dead {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne ""} {
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || $other eq $net} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        return
      }
      if {[$iterm isInputSignal]} {
        lappend inputs $other
      }
    }
    odb::dbInst_destroy $driver
    foreach other [lsort -unique $inputs] {
      drop_dead $other
    }
  }
  odb::dbNet_destroy $net
}

# no synchronizer's first stage at a chain's end
proc clear_end {elements} {
  set end [expr {[llength $elements] - 1}]
  for {set i $end} {$i >= 0} {incr i -1} {
    if {![matches_any [[lindex $elements $i 0] getName] $::sync_first_stages]} {
      break
    }
  }
  if {$i < 0} {
    fail "a chain holds only synchronizer stages"
  }
  if {$i != $end} {
    set swap [lindex $elements $i]
    lset elements $i [lindex $elements $end]
    lset elements $end $swap
  }
  return $elements
}

# columns, up one and down the next
proc serpentine {flops direction} {
  set keyed {}
  foreach flop $flops {
    lassign $flop element x y
    set column [expr {int(($x - $::core_x0) / $::scan_column_width)}]
    if {$direction eq "west"} {
      set column [expr {-$column}]
    }
    set height [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $element $column $height]
  }
  return [lmap item [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {lindex $item 0}]
}

# Scan flops are those whose scan data input the swap left open; their
# enable may already sit behind buffers.
set flops {}
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm $scan_data_pin]
  if {$scan_data eq "NULL" || [$scan_data getNet] ne "NULL"} {
    continue
  }
  set element [list $inst $scan_data_pin $scan_out_pin $scan_clock_pin [pin_clock $inst $scan_clock_pin]]
  set box [$inst getBBox]
  lappend flops [list $element [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set flop_count [llength $flops]
set core_x0 [um [[$block getCoreArea] xMin]]

if {![info exists partition_master]} {
  # equal bands from south to north, each chain west to east
  set by_height [lsort -real -index 2 $flops]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $flop_count / $scan_chains}]
    set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
    set elements [clear_end [serpentine [lrange $by_height $first $last] east]]
    stitch $chain $elements
    puts "chain $chain: [llength $elements] flops"
  }
} else {
  # A chain runs from its input through the partitions, then back west
  # through the top's flops, ending with those of the west end beside its
  # output. The partitions come first, so that their scan inputs stay on the
  # input pins as in the netlist before the stitch, with no lockup latch
  # that the equivalence check would have to pair. The way
  # back keeps to one band, because only the channels join the bands: some
  # chains take the east end and the north band, the others the south band,
  # in proportion to their flops. Each chain takes every n-th flop of its
  # way, so that every chain runs the whole way, and flops of the other
  # clocks come before those of the sample clock.
  set partitions [instances_of $partition_master]
  set first [[lindex $partitions 0] getBBox]
  set last [[lindex $partitions end] getBBox]
  set sample_clock [pin_clock [lindex $partitions 0] $partition_clock_pin]
  set west {}
  set north {}
  set south {}
  foreach flop $flops {
    lassign $flop element x y
    if {$x < [um [$first xMin]]} {
      lappend west $flop
    } elseif {$x > [um [$last xMax]] || $y > [um [$first yMax]]} {
      lappend north $flop
    } else {
      lappend south $flop
    }
  }
  set west [serpentine $west west]
  set ways {}
  foreach way [list $north $south] {
    set way [serpentine $way west]
    lappend ways [concat [lsearch -all -inline -exact -not -index 4 $way $sample_clock] \
      [lsearch -all -inline -exact -index 4 $way $sample_clock]]
  }
  set north_chains [expr {max(1, min($scan_chains - 1, round(double($scan_chains) * [llength $north] / ([llength $north] + [llength $south]))))}]

  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set elements {}
    # The RTL joins the partitions' chains through lockup latches of its
    # own, so the partitions stand as one element from the first one's scan
    # input to the last one's scan output.
    lappend elements [list [lindex $partitions 0] $scan_in_port\[$chain\] $scan_out_port\[$chain\] \
      $partition_clock_pin $sample_clock [lindex $partitions end]]
    if {$chain < $north_chains} {
      set way [lindex $ways 0]
      set share $north_chains
      set index $chain
    } else {
      set way [lindex $ways 1]
      set share [expr {$scan_chains - $north_chains}]
      set index [expr {$chain - $north_chains}]
    }
    for {set i $index} {$i < [llength $way]} {incr i $share} {
      lappend elements [lindex $way $i]
    }
    for {set i $chain} {$i < [llength $west]} {incr i $scan_chains} {
      lappend elements [lindex $west $i]
    }
    stitch $chain [clear_end $elements]
    puts "chain $chain: [llength $elements] elements, clocks [lsort -unique [lmap element $elements {lindex $element 4}]]"
  }
}
puts "scan: $flop_count flops in $scan_chains chains, $lockups lockup latches"

global_connect
check_unconstrained_endpoints
save_stage 7_scan_stitch
