source [file join [file dirname [info script]] common.tcl]

load_netlist
read_constraints

set site [core_site]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# outline
set sram [[ord::get_db] findMaster $sram_master]
set sram_long [um [$sram getWidth]]
set sram_short [um [$sram getHeight]]
set sram_count [llength [instances_of $sram_master]]

if {$outline_rule eq "columns"} {
  # The outline is a fixed figure, so that every synthesis gives the same
  # partition and the top keeps its pins. The flow reports the utilization
  # that results; flops are counted at their scan twin's area because the
  # swap comes before placement.
  set cell_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set twin [scan_twin $master]
    if {$twin ne ""} {
      set master $twin
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
  }

  set sram_column [expr {$sram_short + $sram_halo_pin_edge + $sram_halo_back}]
  set sram_keepout [expr {$sram_count * $sram_column * ($sram_long + 2 * $sram_halo_ends)}]

  set core_height [expr {floor(($die_height - 2 * ceil($core_margin / $row_height) * $row_height) / $row_height + 1e-6) * $row_height}]
  set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
  set core_width [expr {$die_width - 2 * $margin_x}]
  set slice_step [expr {$slices * $site_width}]
  if {abs($core_width / $slice_step - round($core_width / $slice_step)) > 1e-6} {
    fail [format "core width %.2f um is not a whole number of %d-site slices" $core_width $slices]
  }

  set logic_column [expr {$core_width / $slices - $sram_column}]
  if {$logic_column < $min_logic_column} {
    fail "logic column of [format %.1f $logic_column] um is under $min_logic_column um"
  }
  if {$sram_long + 2 * $sram_halo_ends > $core_height} {
    fail "receiver memory does not fit the core height"
  }
  set free_area [expr {$core_width * $core_height - $sram_keepout}]
  if {$cell_area > $max_utilization * $free_area} {
    fail [format "cells of %.0f um2 fill %.1f%% of the %.0f um2 beside the memories, over %.0f%%" \
      $cell_area [expr {100.0 * $cell_area / $free_area}] $free_area [expr {100.0 * $max_utilization}]]
  }
  puts [format "outline: cells %.0f um2, memories with halos %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $sram_keepout $core_width $core_height $die_width $die_height]
  puts [format "utilization: %.1f%% of the core beside the memories" [expr {100.0 * $cell_area / $free_area}]]
} else {
  # strip of west end, partitions and channels, east end
  set partition [[ord::get_db] findMaster $partition_master]
  set partition_width [um [$partition getWidth]]
  set partition_height [um [$partition getHeight]]
  set partition_count [llength [instances_of $partition_master]]
  set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
  set core_width [expr {$west_end + $partition_count * $partition_width + ($partition_count - 1) * $channel + $east_end}]
  set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]

  # The die is a fixed figure, and the east end takes what the partitions
  # leave.
  if {$die_width - 2 * $margin_x < $core_width} {
    fail [format "west end, partitions, channels and east end need a core of %.2f um, the die gives %.2f um" \
      $core_width [expr {$die_width - 2 * $margin_x}]]
  }
  set core_width [expr {$die_width - 2 * $margin_x}]
  set core_height [expr {floor(($die_height - 2 * ceil($core_margin / $row_height) * $row_height) / $row_height + 1e-6) * $row_height}]
  if {$min_south_band + $partition_height + $north_band > $core_height} {
    fail "bands and partitions do not fit the core height of $core_height um"
  }
  puts [format "outline: %d partitions of %.2f x %.2f um, core %.2f x %.2f um, die %.2f x %.2f um" \
    $partition_count $partition_width $partition_height $core_width $core_height $die_width $die_height]
}

set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site $site_name

# The kit's tracks miss the cells' pins. Tracks at the site width across and
# the Metal1 pitch along the rows (a ninth of the row) put every pin on one.
set track_step_y [um [[[[ord::get_db] getTech] findLayer Metal1] getPitch]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch $track_step_y
}
make_tracks TopMetal1
make_tracks TopMetal2

report_design_area
save_stage 1_floorplan
