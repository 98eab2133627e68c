# Pins: samples and clock south, stream and APB on the notch edge, scan west

source flow/common/stage.tcl
source flow/fantail_olc/level.tcl
open_stage

proc ports_like { pattern } {
  set names {}
  foreach bterm [[block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc macro_boxes { master_name } {
  set boxes {}
  foreach inst [[block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      set box [$inst getBBox]
      lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  return [lsort -real -index 0 $boxes]
}

lassign [lmap value [notch_corner] { microns $value }] notch_x notch_y
set partition_boxes [macro_boxes $floorplan(partition)]
set west_partition_right [lindex [lindex $partition_boxes 0] 2]
set east_partition_left [lindex [lindex $partition_boxes end] 0]
set south_partition_top [tcl::mathfunc::min {*}[lmap box $partition_boxes { lindex $box 3 }]]
set north_partition_bottom [tcl::mathfunc::max {*}[lmap box $partition_boxes { lindex $box 1 }]]

# Sample clock at the foot of the vertical channel
place_pin -pin_name $pins(clock) -layer Metal2 \
  -location [list [expr { ($west_partition_right + $east_partition_left) / 2 }] 1.0] -pin_size {0.4 2.0}

# Samples under the east arm, west of the bias SRAMs
set bias_left [lindex [lindex [macro_boxes $macros(bias)] 0] 0]
set_io_pin_constraint -pin_names [concat [ports_like smp_data*] smp_rst_n] \
  -region bottom:[expr { $notch_x + $pins(edge_margin) }]-[expr { $bias_left - $pins(edge_margin) }]

# Scan at the west mouth of the horizontal channel, which takes it to the grid centre
set_io_pin_constraint -pin_names [ports_like scan_*] \
  -region left:[expr { $south_partition_top + 2 }]-[expr { $north_partition_bottom - 2 }]

# Stream and APB on the notch's south-facing edge
# That edge lies inside the rectangle, so place_pins cannot reach it and the pins are drawn here, on
# Metal4 between the neck and the dump queue SRAMs, APB first.
set notch_pins [concat [ports_like apb_*] [ports_like dump_*]]
set first_x [expr { $notch_x + $pins(edge_margin) }]
set last_x [expr { [lindex [lindex [macro_boxes $macros(queue)] 0] 0] - $macros(halo_other_side) - $pins(edge_margin) }]

# Spots on every other Metal4 track, clear of the columns of the top's TopMetal1 straps, whose via
# stacks to the rails close the vertical tracks beneath them: pins over a strap overflowed the global
# route there.
set strap_pair [expr { $grid(top_metal1_width) + $grid(top_metal1_spacing) }]
set spots {}
for {set x [expr { 0.96 * ceil($first_x / 0.96) }]} {$x <= $last_x} {set x [expr { $x + 0.96 }]} {
  set strap [expr { fmod($x - $grid(top_metal1_offset), $grid(top_metal1_pitch)) }]
  if { $strap < 0 } {
    set strap [expr { $strap + $grid(top_metal1_pitch) }]
  }
  set clear 1
  foreach left [list 0.0 $strap_pair $grid(top_metal1_pitch)] {
    if { $strap > $left - $pins(strap_clearance) && $strap < $left + $grid(top_metal1_width) + $pins(strap_clearance) } {
      set clear 0
    }
  }
  if { $clear } {
    lappend spots $x
  }
}
if { [llength $spots] < [llength $notch_pins] } {
  error "the notch edge has [llength $spots] spots for [llength $notch_pins] pins"
}

set layer [[[ord::get_db] getTech] findLayer $pins(notch_layer)]
set half_width [expr { [$layer getWidth] / 2 }]
set step [expr { double([llength $spots]) / [llength $notch_pins] }]
set index 0
foreach name $notch_pins {
  set x [lindex $spots [expr { int($index * $step) }]]
  set pin [odb::dbBPin_create [[block] findBTerm $name]]
  odb::dbBox_create $pin $layer [expr { [dbu $x] - $half_width }] [dbu [expr { $notch_y - $pins(notch_pin_depth) }]] \
    [expr { [dbu $x] + $half_width }] [dbu $notch_y]
  $pin setPlacementStatus FIRM
  incr index
}

place_pins -hor_layers $pins(horizontal_layers) -ver_layers $pins(vertical_layers) \
  -exclude top:* -exclude right:* -corner_avoidance $pins(corner_avoidance)

# Edges taken, for the floorplan check
set counts [dict create]
set die [[block] getDieArea]
foreach bterm [[block] getBTerms] {
  if { [$bterm getSigType] ne "SIGNAL" } {
    continue
  }
  set box [$bterm getBBox]
  if { [$box yMin] == [$die yMin] } {
    set edge south
  } elseif { [$box xMin] == [$die xMin] } {
    set edge west
  } elseif { [$box yMax] == [dbu $notch_y] && [$box xMin] > [dbu $notch_x] } {
    set edge notch_south
  } else {
    set edge other
  }
  dict incr counts $edge
}
write_figures $report_dir/pins.txt [concat $counts [list notch_pin_spots [llength $spots]]]
if { [dict exists $counts other] } {
  error "[dict get $counts other] pins off their edges"
}

save_stage
