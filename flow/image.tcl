source [file join [file dirname [info script]] common.tcl]

set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "8_detail_place"}]
set name [dict get {8_detail_place placed 12_final routed 15_eco_final eco} $stage]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $result_dir/$stage.def

# supply taps on the top supply layer, for the marks drawn later
set block [ord::get_db_block]
set die [$block getDieArea]
set marks [open $result_dir/${level}_${name}_taps.txt w]
puts $marks "die [um [$die dx]] [um [$die dy]]"
foreach net_name {VDD VSS} colour {ff2020 2060ff} {
  foreach pin [[$block findBTerm $net_name] getBPins] {
    foreach box [$pin getBoxes] {
      if {[info exists top_strap_layer] && [[$box getTechLayer] getName] eq $top_strap_layer} {
        puts $marks [format "%.2f,%.2f,%s" [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [um [expr {([$box yMin] + [$box yMax]) / 2}]] $colour]
      }
    }
  }
}

# the cells that an ECO patch added, in magenta
if {[info exists ::env(ECO_PATCH)]} {
  set patch [open $::env(ECO_PATCH) r]
  while {[gets $patch line] >= 0} {
    if {[regexp {^(cell|register) (\S+) } $line -> kind inst_name]} {
      # repair may have taken a patch cell out again
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        continue
      }
      set box [$inst getBBox]
      puts $marks [format "%.2f,%.2f,ff00ff" [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  close $patch
}
close $marks

# supply straps hide the cells, so the picture leaves them out
set width [dict get [dict create placed {rxquad 800 calcorr 1600} routed {rxquad 600 calcorr 1600} eco {rxquad 800}] $name $level]
# the ECO's picture shows the cells alone, so that its marks stand out
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {$name eq "eco"} {
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
save_image -width $width \
  -area [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] \
  {*}$options \
  $result_dir/${level}_${name}.png
