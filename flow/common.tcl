set level $::env(LEVEL)
set flow_dir [file dirname [file normalize [info script]]]
# The 135 MHz grade builds under build/, and a further grade (GRADE=150)
# under its own folder with constraints and limits named after it.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}]
set grade_suffix [expr {$grade eq "" ? "" : "_$grade"}]
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set result_dir $build_root/$level/pnr
file mkdir $result_dir

set_thread_count 4

# kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib_slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib_fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set cell_lib_typ $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set site_name CoreSite

set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_lefs [list $sram_dir/lef/$sram_master.lef]
set macro_libs_slow [list $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib]
set macro_libs_fast [list $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]
set macro_libs_typ [list $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib]

# inputs of the level
set netlist $build_root/$level/synth/$level.v
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}
set sdc_file constraints/$level$grade_suffix.sdc
if {[info exists ::env(SDC)]} {
  set sdc_file $::env(SDC)
}

# cells the flow never adds
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# scan
set scan_chains 8
set scan_enable_port scan_en
set scan_enable_pin SCE
set scan_data_pin SCD
set scan_clock_pin CLK
set scan_out_pin Q
set scan_in_port scan_in
set scan_out_port scan_out
set scan_column_width 20.0
set tie_cell_pattern sg13g2_tie*
set lockup_master sg13g2_dllrq_1
# Names keep the netlist's escaped brackets.
set sync_first_stages {{*.stage\\\[0\\\]*}}
set tie_high_master sg13g2_tiehi
set tie_low_master sg13g2_tielo
# A tie cell drives at most eight pins, the library's default fanout limit,
# spread over at most 100 um of width and height together, so that a tie net
# carries some 400 um of wire and 0.1 pF, a third of the library's load limit.
# Legalization may move a tie cell 20 um further.
set tie_max_fanout 8
set tie_reach 100.0
set tie_legal_move 20.0
# Two pins of one macro closer than this never share a tie net. The router
# joins such neighbours across their gap in Metal2, and at the SRAMs' data
# pins (0.26 um wide, 0.25 um apart) its joins left notches of 0.03 um that
# the deck's Metal2 space-or-notch rule (M2.b, 0.21 um) counts and the
# router's own rules do not. Pins two apart (1.02 um) may share one.
set tie_pin_gap 1.0

# Every mode holds these ports constant by case analysis (scan_mode: 0 in
# the functional and BIST modes, 1 in shift). The timer gives a held net no
# transitions, so repair would leave its slew and load alone, while the
# sign-off's electrical check reads them. Design-rule repair sees them free.
set drv_free_ports {scan_mode}
set static_net_reach 600
set static_net_buffer sg13g2_buf_4

# repair corners and modes
set repair_corners {slow fast}
set test_modes {shift bist}

# clock tree
# The libraries limit every pin to a fanout of 8, clock pins too, so no leaf
# cluster may be larger.
set clock_gate_master sg13g2_slgcp_1
set clock_mux_master sg13g2_mux2_1
set cts_cluster_size 8
# Left to itself the tree builder split the leaves of some placements into
# clusters of one to four registers, with twice the buffers; a span of 150 um
# lets each leaf take eight.
set cts_cluster_diameter 150
set cts_max_skew 0.15
set clock_buffer_pattern {^sg13g2_(buf|inv)_}
set small_clock_buffer sg13g2_buf_8
# buffer of a gated clock that the tree builder left bare, the size of the
# tree's own leaf buffers
set gated_clock_buffer sg13g2_buf_4

# repair after the tree
# Wires are buffered for the library's slew and load limits alone, never for
# length.
set max_wire_length 0
# Hold is repaired to the largest difference between the layout's own
# extraction and sign-off's that make hold-compare measured on release 1.2
# (0.055 ns at the fast corner), with a guard of 0.025 ns.
set hold_margin 0.08
set eco_hold_margin $hold_margin
# setup repair on the routed layout, below this slack only (0: none)
set eco_setup_margin 0
# extra hold margin of the input and output ports (add_port_hold_margin)
set port_hold_margin 0
set port_hold_output_margin 0
# share of each slew limit that the routed layout's design-rule repair keeps
# in hand, in percent
set eco_slew_margin 0
# setup repair at every stage, unless a level sets otherwise
set setup_repair_always 1
# Hold is mended with delay cells alone. Chains of small buffers met the
# SRAM inputs' hold of up to 1 ns at the slow corner with five cells a pin.
set hold_dont_use {sg13g2_buf_*}

# routing
set min_signal_layer Metal2
set max_signal_layer Metal5
set min_clock_layer Metal2
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set diode_master sg13g2_antennanp
set antenna_ratio_margin 20
set route_threads 8

# fill and extraction
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rc_rules $platform_dir/IHP_rcx_patterns.rules
# The flow's technology LEF gives each cut of Via1 to Via4 2 ohms; the kit's
# own technology LEF gives 20, and the sign-off's extraction takes the kit's.
# On the 150 MHz top's 1.2 mm net of u_walsh.cycle_done (a drive-8 buffer
# into the east end) the layout's extraction summed 894 ohms of segments and
# the sign-off's 3,325, and the slow corner's slew read 0.947 ns against the
# 0.75 ns limit where the routed repair, with a fifth of the limit in hand,
# had seen it under 0.6 ns. The routed stages extract with the kit's cut
# resistances and put the database's back afterwards, so that the grid's own
# drop analysis is unchanged.
set kit_tech_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

source $flow_dir/$level.tcl
# a grade's own settings, after the level's
if {$grade ne "" && [file exists $flow_dir/$level$grade_suffix.tcl]} {
  source $flow_dir/$level$grade_suffix.tcl
}
source $flow_dir/checks.tcl

if {![info exists route_layer_adjustments]} {
  set route_layer_adjustments $layer_adjustments
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value step} {
  return [expr {round(double($value) / $step) * $step}]
}

proc read_libraries {corner} {
  set libs [concat [set ::cell_lib_$corner] [set ::macro_libs_$corner]]
  foreach lib $libs {
    read_liberty $lib
  }
}

proc load_netlist {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  read_libraries slow
  read_verilog $::netlist
  link_design $::level
  tool_settings
}

# settings of the router's own, kept in the database
proc tool_settings {} {
  if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
    source $::env(LAYOUT_SETTINGS)
  }
}

# One corner is read as the default one, several as named corners.
proc load_stage {stage {corners slow}} {
  if {[llength $corners] == 1} {
    read_libraries $corners
  } else {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [concat [set ::cell_lib_$corner] [set ::macro_libs_$corner]] {
        read_liberty -corner $corner $lib
      }
    }
  }
  read_db $::result_dir/$stage.odb
  tool_settings
}

proc save_stage {stage} {
  write_db $::result_dir/$stage.odb
}

# A pattern that matches nothing only warns, so the messages are read back
# and turned into an error.
proc read_constraints {{mode func} {file ""}} {
  if {$file eq ""} {
    set file $::sdc_file
  }
  set_mode $mode
  unset -nocomplain ::sdc_mode
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line {^.*(not found|does nothing|matches nothing|no objects).*$} $messages]
  if {$unmatched > 0} {
    fail "$unmatched constraints in $file match nothing"
  }
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

# Shift and BIST time some crossings between the functional clocks as one
# clock, which the functional constraints cut, so repairs after the tree
# see those modes too.
proc add_test_modes {} {
  foreach mode $::test_modes {
    set_mode $mode
    foreach corner $::repair_corners {
      define_scene ${mode}_$corner -mode $mode -liberty [concat [set ::cell_lib_$corner] [set ::macro_libs_$corner]]
    }
    read_constraints $mode constraints/${::level}${::grade_suffix}_$mode.sdc
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# Pins are taken in rows of the given height, west to east and back, and a
# group closes at the size limit or, with a reach, once its box would span
# more than the reach, width and height added. Each group comes back as its
# box followed by its pins.
proc local_groups {iterms row_height size {reach 0}} {
  set ordered {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    set row [expr {$y / $row_height}]
    lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $x $y $iterm]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  set groups {}
  set group {}
  foreach item $ordered {
    lassign $item row key x y iterm
    if {[llength $group] > 0} {
      lassign [lindex $group 0] gx0 gy0 gx1 gy1
      set nx0 [expr {min($gx0, $x)}]
      set ny0 [expr {min($gy0, $y)}]
      set nx1 [expr {max($gx1, $x)}]
      set ny1 [expr {max($gy1, $y)}]
      if {[llength $group] > $size || ($reach > 0 && ($nx1 - $nx0) + ($ny1 - $ny0) > $reach)} {
        lappend groups $group
        set group {}
      }
    }
    if {[llength $group] == 0} {
      set group [list [list $x $y $x $y]]
    } else {
      lset group 0 [list [expr {min($gx0, $x)}] [expr {min($gy0, $y)}] [expr {max($gx1, $x)}] [expr {max($gy1, $y)}]]
    }
    lappend group $iterm
  }
  if {[llength $group] > 0} {
    lappend groups $group
  }
  return $groups
}

# Tied pins in two classes: a macro's pins along its edge alternate between
# them wherever two lie closer than tie_pin_gap, and every other pin is in
# the first. A tie net takes pins of one class only.
proc tie_classes {iterms} {
  set classes [list {} {}]
  set by_macro [dict create]
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lassign [$iterm getAvgXY] ok x y
      dict lappend by_macro [$inst getName] [list $x $y $iterm]
    } else {
      lset classes 0 [concat [lindex $classes 0] [list $iterm]]
    }
  }
  set gap [dbu $::tie_pin_gap]
  dict for {name pins} $by_macro {
    set pins [lsort -integer -index 0 [lsort -integer -index 1 $pins]]
    set class 0
    set previous {}
    foreach pin $pins {
      lassign $pin x y iterm
      if {[llength $previous] > 0 && abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1]) < $gap} {
        set class [expr {1 - $class}]
      } else {
        set class 0
      }
      lset classes $class [concat [lindex $classes $class] [list $iterm]]
      set previous [list $x $y]
    }
  }
  return $classes
}

# Tie cells are shared: each drives at most the library's fanout limit of
# tied pins, all within a short reach of it. The tie nets are then held, so
# that no repair buffers a constant, whose slew the timer never checks.
# Buffers that repair put behind a tie cell before go first.
proc share_ties {} {
  set block [ord::get_db_block]
  set removed 0
  for {set round 0} {$round < 50} {incr round} {
    set names {}
    foreach inst [$block getInsts] {
      if {![regexp {^sg13g2_(buf|dlygate4sd\d)_\d+$} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set net [[$inst findITerm A] getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match $::tie_cell_pattern [[[$iterm getInst] getMaster] getName]]} {
          lappend names [$inst getName]
          break
        }
      }
    }
    if {[llength $names] == 0} {
      break
    }
    remove_buffers {*}$names
    incr removed [llength $names]
  }

  set reach [dbu $::tie_reach]
  set legal_move [dbu $::tie_legal_move]
  set regrouped 0
  set added 0
  foreach master_name [list $::tie_high_master $::tie_low_master] pin_name {L_HI L_LO} {
    set master [[ord::get_db] findMaster $master_name]

    # tie nets over the fanout limit or the reach are grouped again
    set loads {}
    set old_ties {}
    foreach inst [instances_of $master_name] {
      set net [[$inst findITerm $pin_name] getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        continue
      }
      set sinks [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
      }]
      lassign [$inst getLocation] tie_x tie_y
      set bad [expr {[llength $sinks] > $::tie_max_fanout || ![$inst isPlaced]}]
      if {[llength [lindex [tie_classes $sinks] 1]] > 0} {
        set bad 1
      }
      foreach iterm $sinks {
        lassign [$iterm getAvgXY] ok x y
        if {abs($x - $tie_x) + abs($y - $tie_y) > $reach + $legal_move} {
          set bad 1
        }
      }
      if {$bad} {
        lappend loads {*}$sinks
        lappend old_ties $inst
      }
    }
    if {[llength $old_ties] == 0} {
      continue
    }
    foreach inst $old_ties {
      set net [[$inst findITerm $pin_name] getNet]
      unset_dont_touch [$net getName]
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr regrouped
    }

    # Each tie cell stands at its group's centre, so that no load lies
    # farther than the reach from it.
    set groups {}
    foreach class [tie_classes $loads] {
      lappend groups {*}[local_groups $class $reach $::tie_max_fanout $reach]
    }
    foreach group $groups {
      set name tie_${pin_name}_[incr ::tie_count]
      while {[$block findInst $name] ne "NULL"} {
        set name tie_${pin_name}_[incr ::tie_count]
      }
      set inst [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$inst findITerm $pin_name] connect $net
      lassign [lindex $group 0] gx0 gy0 gx1 gy1
      foreach iterm [lrange $group 1 end] {
        $iterm connect $net
      }
      $inst setLocation [expr {($gx0 + $gx1) / 2}] [expr {($gy0 + $gy1) / 2}]
      $inst setPlacementStatus PLACED
      incr added
    }
  }

  # hold every tie net
  foreach inst [$block getInsts] {
    if {[string match $::tie_cell_pattern [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set_dont_touch [[$iterm getNet] getName]
        }
      }
    }
  }
  puts "constants: $removed buffers behind tie cells removed, $regrouped tie cells grouped again into $added"
}
set tie_count 0



# Where a level repairs setup only once a path misses the margin, a stage
# that meets it is left alone.
proc repair_setup {margin} {
  set slack [worst_slack -max]
  if {!$::setup_repair_always && $slack >= $margin} {
    puts [format "setup: worst slack %.3f ns meets the margin of %.3f ns" $slack $margin]
    return
  }
  repair_timing -setup -setup_margin $margin
}

# design-rule repair with the ports in drv_free_ports free of case analysis,
# in the functional mode, whose values are set again after it
proc repair_drv {args} {
  set ports [get_ports $::drv_free_ports]
  unset_case_analysis $ports
  repair_design {*}$args
  set_case_analysis 0 $ports
}

# Nets that every mode holds constant, the fan-out of drv_free_ports, carry
# no timing, so repair leaves long hops between their buffers, and the
# sign-off's slow corner read up to 1.0 ns of slew on a 1.3 mm hop into a
# partition's scan_mode where the layout's own estimate was under 0.6 ns. A
# load farther than static_net_reach from its driver gets a buffer halfway.
proc buffer_static_nets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::static_net_reach * $dbu}]
  set queue {}
  foreach port $::drv_free_ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  set seen {}
  set added 0
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [$driver getAvgXY] ok from_x from_y
    } else {
      set box [[lindex [$net getBTerms] 0] getBBox]
      set from_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set from_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      # the clock mux's gates are held as they are
      if {[string match *antenna* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      lassign [$iterm getAvgXY] ok to_x to_y
      if {abs($to_x - $from_x) + abs($to_y - $from_y) > $reach} {
        if {$added >= 200} {
          fail "static nets: over 200 buffers added"
        }
        set name static_net_buffer_$added
        insert_buffer -net [$net getName] -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
          -buffer_cell $::static_net_buffer -buffer_name $name -net_name static_net_$added \
          -location [list [expr {double($from_x + $to_x) / 2 / $dbu}] [expr {double($from_y + $to_y) / 2 / $dbu}]]
        incr added
        lappend queue $net [$iterm getNet]
        break
      }
      if {[regexp $::clock_buffer_pattern [[$inst getMaster] getName]] && [lsearch -exact $seen [$inst getName]] < 0} {
        lappend seen [$inst getName]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  puts "static nets: $added buffers for loads over $::static_net_reach um from their driver"
}

# Each cut layer's resistance in ohms, as the kit's technology LEF gives it.
proc kit_cut_resistances {} {
  set found [dict create]
  set layer ""
  set cut 0
  set file [open $::kit_tech_lef]
  foreach line [split [read $file] "\n"] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer eq ""} {
      continue
    } elseif {[regexp {^TYPE\s+CUT\s*;$} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^RESISTANCE\s+([0-9.]+)\s*;$} $line -> ohms]} {
      dict set found $layer $ohms
    } elseif {$line eq "END $layer"} {
      set layer ""
    }
  }
  close $file
  if {[dict size $found] == 0} {
    fail "no cut resistance in $::kit_tech_lef"
  }
  return $found
}

# Routed parasitics with the kit's cut resistances, written to and read back
# from the given SPEF; the database's own values are restored.
proc extract_routed {spef} {
  set tech [ord::get_db_tech]
  set saved [dict create]
  dict for {name ohms} [kit_cut_resistances] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      fail "cut layer $name of the kit is not in the database"
    }
    dict set saved $name [$layer getResistance]
    $layer setResistance $ohms
  }
  puts "extraction: cut resistances [dict values [kit_cut_resistances]] ohms on [dict keys $saved]"
  extract_parasitics -ext_model_file $::rc_rules
  dict for {name ohms} $saved {
    [$tech findLayer $name] setResistance $ohms
  }
  write_spef $spef
  read_spef $spef
}

# Input ports whose hold the repair keeps port_hold_margin further from their
# budget than hold_margin alone. The view counts port hold from the midpoint
# of its shortest and longest clock paths, and with the clock gates that
# midpoint moved further ahead of the mean arrival that the repair counts
# from. Only the repair sees the earlier minimum input delay; the
# constraints, the views and the sign-off keep the budget, a minimum input
# delay of zero at the mean arrival.
# Outputs in port_hold_outputs take port_hold_output_margin more in the same
# way, through a later minimum output delay seen only by the repair.
proc add_port_hold_margin {} {
  if {$::port_hold_margin > 0} {
    if {[info exists ::port_hold_ports]} {
      set ports [get_ports $::port_hold_ports]
    } else {
      set ports [all_inputs -no_clocks]
    }
    if {[llength $ports] == 0} {
      fail "port hold margin: no input ports"
    }
    set_input_delay {*}[at_mean_arrival $::port_hold_clock] -min [expr {-$::port_hold_margin}] $ports
    puts [format "hold: %d input ports repaired %.3f ns beyond the margin" [llength $ports] $::port_hold_margin]
  }
  if {$::port_hold_output_margin > 0} {
    set ports [get_ports $::port_hold_outputs]
    if {[llength $ports] == 0} {
      fail "port hold margin: no output ports"
    }
    set_output_delay {*}[at_mean_arrival $::port_hold_clock] -min [expr {-$::port_hold_output_margin}] $ports
    puts [format "hold: %d output ports repaired %.3f ns beyond the margin" [llength $ports] $::port_hold_output_margin]
  }
}

proc repair_hold {margin} {
  set_dont_use $::hold_dont_use
  repair_timing -hold -hold_margin $margin
  unset_dont_use $::hold_dont_use
}

proc set_layer_limits {} {
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock $::min_clock_layer-$::max_signal_layer
  foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc gated_clock_pins {gate} {
  set pins {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc compare_x {a b} {
  set ax [lindex [[$a getInst] getOrigin] 0]
  set bx [lindex [[$b getInst] getOrigin] 0]
  return [expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [sort_by_name $found]
}

proc sort_by_name {insts} {
  set named {}
  foreach inst $insts {
    lappend named [list [$inst getName] $inst]
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $named] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

proc block_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return [sort_by_name $found]
}

# scan twin of a plain flop: sg13g2_dfrbp_1 becomes sg13g2_sdfrbp_1
proc scan_twin {master} {
  set name [$master getName]
  if {![regexp {^sg13g2_(df[a-z]*)_([0-9]+)$} $name -> kind drive]} {
    return ""
  }
  set twin [[ord::get_db] findMaster sg13g2_s${kind}_$drive]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

proc core_site {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::site_name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  fail "no site $::site_name"
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}
