source [file join [file dirname [info script]] common.tcl]

set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "8_detail_place"}]
set name [dict get {8_detail_place placed 12_final routed} $stage]
if {[info exists ::env(IMAGE_NAME)]} {
  set name $::env(IMAGE_NAME)
}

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

# the chip's supply straps, 20 um wide and centred on the taps, as outlines
if {$name eq "supply"} {
  set chip_strap_width 20.0
  foreach net_name {VDD VSS} colour {ff2020 2060ff} {
    foreach pin [[$block findBTerm $net_name] getBPins] {
      foreach box [$pin getBoxes] {
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        puts $marks [format "%.2f,%.2f,%.2f,%.2f,%s" [expr {$x - $chip_strap_width / 2}] [um [$die yMin]] \
          [expr {$x + $chip_strap_width / 2}] [um [$die yMax]] $colour]
      }
    }
  }
}

# the bridges, in green
if {$name eq "supply"} {
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $strap_layer && [$box getWireShapeType] eq "STRIPE"
            && [$box xMax] - [$box xMin] > [$box yMax] - [$box yMin]} {
          puts $marks [format "%.2f,%.2f,%.2f,%.2f,20c020" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
      }
    }
  }
}
close $marks

# supply straps hide the cells, so the picture leaves them out
set width [dict get [dict create placed {rxquad 800 calcorr 1600} routed {rxquad 600 calcorr 1600} \
  supply {calcorr 1600}] $name $level]
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
# the supply landing shows TopMetal2 alone, over the cells
if {$name eq "supply"} {
  set options [list -display_option {Nets/Signal false} -display_option {Nets/Clock false}]
  foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1} {
    lappend options -display_option "Layers/$layer false"
  }
}
save_image -width $width \
  -area [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] \
  {*}$options \
  $result_dir/${level}_${name}.png

# one crossing of the landing, from the die's south edge up into the
# partition, and its TopMetal1 alone, which shows the bridge under the first
# stripe
if {$name eq "supply"} {
  set pins [lsort -integer -index 0 [lmap pin [[$block findBTerm VDD] getBPins] {
    set box [lindex [$pin getBoxes] 0]
    list [$box xMin] [$box xMax]
  }]]
  lassign [lindex $pins 0] x0 x1
  set centre [expr {[um [expr {$x1 + $x0}]] / 2.0 + $chip_strap_width}]
  save_image -width 800 -area [list [expr {$centre - 90}] [um [$die yMin]] [expr {$centre + 90}] [expr {[um [$die yMin]] + 180}]] \
    {*}$options $result_dir/${level}_${name}_crossing.png
  set options [list -display_option {Nets/Signal false} -display_option {Nets/Clock false}]
  foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopVia2 TopMetal2} {
    lappend options -display_option "Layers/$layer false"
  }
  save_image -width 800 -area [list [expr {$centre - 90}] [um [$die yMin]] [expr {$centre + 90}] [expr {[um [$die yMin]] + 180}]] \
    {*}$options $result_dir/${level}_${name}_bridge.png
}
