# Sample clock trunk from its pin to the grid centre, stubs to the partitions, branch to the east arm,
# and the trees below it

source flow/common/stage.tcl
source flow/fantail_olc/level.tcl
open_stage

proc partition_boxes {} {
  set boxes {}
  foreach inst [[block] getInsts] {
    if { [[$inst getMaster] getName] eq $::floorplan(partition) } {
      lappend boxes [$inst getName] [$inst getBBox]
    }
  }
  return $boxes
}

# Buffer on the row under a point, its left edge on the site grid
proc put_buffer { name master x y } {
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if { [$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x && $x < [$box xMax] } {
      set site [[$row getSite] getWidth]
      set left [expr { [$box xMin] + $site * round(($x - $width / 2 - [$box xMin]) / double($site)) }]
      $inst setOrient [$row getOrient]
      $inst setLocation $left [$box yMin]
      $inst setPlacementStatus FIRM
      return $inst
    }
  }
  error "no row under $name at [microns $x] [microns $y]"
}

proc new_net { name } {
  return [odb::dbNet_create [block] $name]
}

# Grid centre, between the inner edges of the placed partitions
set boxes [dict values [partition_boxes]]
set centre_x [expr { ([tcl::mathfunc::min {*}[lmap box $boxes { $box xMax }]] + [tcl::mathfunc::max {*}[lmap box $boxes { $box xMin }]]) / 2 }]
set centre_y [expr { ([tcl::mathfunc::min {*}[lmap box $boxes { $box yMax }]] + [tcl::mathfunc::max {*}[lmap box $boxes { $box yMin }]]) / 2 }]
lassign [notch_corner] notch_x notch_y
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $kit(site)]
  if { $site ne "NULL" } {
    break
  }
}
set row_height [$site getHeight]

# Sinks of the sample clock before the tree: partition pins and the top's own
set clock_net [[[block] findBTerm $pins(clock)] getNet]
set partition_pins {}
set top_sinks {}
foreach iterm [$clock_net getITerms] {
  if { [[[$iterm getInst] getMaster] getName] eq $floorplan(partition) } {
    lappend partition_pins $iterm
  } else {
    lappend top_sinks $iterm
  }
}
if { [llength $partition_pins] != 4 } {
  error "[llength $partition_pins] partition clock pins on $pins(clock)"
}

# Trunk
# One buffer at the foot and one at each stop up the vertical channel, each driving a stage of the
# trunk north to the crossing of the channels, where the stubs and the branch start.
set trunk_nets [list $clock_net]
set trunk_cells {}
set driver_net $clock_net
set index 0
foreach y [trunk_stops [microns $centre_y] [microns $row_height]] {
  set inst [put_buffer trunk_$index $tree(trunk_cell) $centre_x [dbu $y]]
  [$inst findITerm A] connect $driver_net
  set driver_net [new_net smp_clk_trunk_$index]
  [$inst findITerm X] connect $driver_net
  lappend trunk_cells $inst
  lappend trunk_nets $driver_net
  incr index
}
set trunk_end $driver_net
foreach iterm $top_sinks {
  $iterm disconnect
}

# Stubs: the centre buffer drives the four partition pins, which lie symmetric about it
set stub_driver [put_buffer stub $tree(trunk_cell) $centre_x $centre_y]
[$stub_driver findITerm A] connect $trunk_end
set stub_net [new_net smp_clk_stub]
[$stub_driver findITerm X] connect $stub_net
lappend trunk_cells $stub_driver
lappend trunk_nets $stub_net
foreach iterm $partition_pins {
  $iterm disconnect
  $iterm connect $stub_net
}

# Branch east along the horizontal channel through the neck, to the top's own tree in the arm
set branch_stops [list [expr { $centre_x + [dbu $tree(branch_offset)] }] [expr { ($centre_x + $notch_x) / 2 }] \
  [expr { $notch_x + [dbu $tree(branch_offset)] }]]
set driver_net $trunk_end
set index 0
foreach x $branch_stops {
  set inst [put_buffer branch_$index $tree(branch_cell) $x $centre_y]
  [$inst findITerm A] connect $driver_net
  set driver_net [new_net smp_clk_branch_$index]
  [$inst findITerm X] connect $driver_net
  lappend trunk_cells $inst
  lappend trunk_nets $driver_net
  incr index
}
set arm_net $driver_net
set branch_end $inst
foreach iterm $top_sinks {
  $iterm connect $arm_net
}
set trunk_nets [lrange $trunk_nets 0 end-1]

# Twice the minimum width and spacing on every net from the pin to the branch end
create_ndr -name $tree(rule) -width $tree(trunk_width) -spacing $tree(trunk_spacing)
foreach net $trunk_nets {
  assign_ndr -ndr $tree(rule) -net [$net getName]
}

# Trunk wiring
# Every stage from the clock pin to the partitions is drawn here. The router, given the rule alone,
# lands the wide wire on a buffer pin at its default width through single cuts, and one cut passes
# far less than a stage's current. Here every layer change is a 2x2 cut array on pads as wide as the
# array, and every wire keeps the rule's width. A buffer pin is left on Metal1 sideways, through the
# gap that the cell leaves between its supply fingers at the input pin's height. The partitions'
# clock pins are as wide as the rule's wire, so the trunk keeps its width onto each.
source flow/fantail_olc/trunk.tcl
array set trunk_wires {}
array set trunk_vias {}
set stage_nets [lrange $trunk_nets 1 $tree(trunk_stages)]
set trunk_drawn [concat [list $clock_net] $stage_nets [list $stub_net]]

# Clock pin right under the first buffer's input pad
set first [lindex $trunk_cells 0]
lassign [pin_exit $clock_net $first $tree(input_pin)] pad_x pad_y
set bterm [[block] findBTerm $pins(clock)]
set bpin [lindex [$bterm getBPins] 0]
set pin_box [lindex [$bpin getBoxes] 0]
set pin_layer [$pin_box getTechLayer]
set pin_half [expr { [$pin_box dx] / 2 }]
set pin_bottom [$pin_box yMin]
set pin_top [$pin_box yMax]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $pin_layer [expr { $pad_x - $pin_half }] $pin_bottom [expr { $pad_x + $pin_half }] $pin_top
$bpin setPlacementStatus FIRM
add_wire $clock_net [$pin_layer getName] $pad_x [expr { ($pin_bottom + $pin_top) / 2 }] $pad_x $pad_y
add_stack $clock_net Metal1 [$pin_layer getName] $pad_x $pad_y

# Buffer to buffer
set supply [supply_shapes [dbu [expr { [microns $centre_x] - $tree(stub_reach) }]] [dbu [expr { [microns $centre_x] + $tree(stub_reach) }]]]
foreach net $stage_nets driver [lrange $trunk_cells 0 [expr { $tree(trunk_stages) - 1 }]] {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [$iterm getInst]
    }
  }
  buffer_stage $net $driver $loads $supply
}

# Stub: Metal3 along the horizontal channel from the centre buffer to a column near each partition
# pin, clear of the channel's via stacks, and Metal2 from there to the pin
lassign [pin_exit $stub_net $stub_driver $tree(output_pin)] out_x out_y
add_stack $stub_net Metal1 Metal3 $out_x $out_y
set columns [list $out_x]
set clearance [dbu $tree(clearance)]
foreach iterm $partition_pins {
  set box [$iterm getBBox]
  set outline [[$iterm getInst] getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  if { [$box yMax] == [$outline yMax] } {
    set edge [$box yMax]
    set outward 1
  } elseif { [$box yMin] == [$outline yMin] } {
    set edge [$box yMin]
    set outward -1
  } else {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on a north or south edge"
  }
  set jog_y [expr { $edge + $outward * [dbu $tree(pin_jog)] }]
  set end_y [expr { $edge + $outward * [dbu $tree(pin_gap)] }]
  set column [clear_column $pin_x $out_x $out_y $jog_y $supply]
  add_stack $stub_net Metal2 Metal3 $column $out_y
  add_wire $stub_net Metal2 $column $out_y $column $jog_y
  if { $column != $pin_x } {
    add_wire $stub_net Metal2 $column $jog_y $pin_x $jog_y
  }
  add_wire $stub_net Metal2 $pin_x $jog_y $pin_x $end_y
  add_wire $stub_net Metal2 $pin_x $end_y $pin_x [expr { $edge - $outward * [dbu $tree(pin_reach)] }]
  lappend columns $column
}
add_wire $stub_net Metal3 [tcl::mathfunc::min {*}$columns] $out_y [tcl::mathfunc::max {*}$columns] $out_y

# Drawn pieces against the grid and each other, then into the database; placement keeps off their
# Metal1 and Metal2 beside the trunk's cells
set drawn {}
foreach net $trunk_drawn {
  foreach shape [trunk_shapes $net] {
    foreach other $supply {
      if { [near $shape $other $clearance] } {
        error "trunk wire of [$net getName] at [lmap value [lrange $shape 1 end] { microns $value }] meets the grid on [lindex $shape 0] at [lmap value [lrange $other 1 end] { microns $value }]"
      }
    }
    foreach {other_net other} $drawn {
      if { $other_net ne $net && [near $shape $other $clearance] } {
        error "trunk wires of [$net getName] and [$other_net getName] meet on [lindex $shape 0]"
      }
    }
    lappend drawn $net $shape
  }
}
set margin [dbu $tree(pad_offset)]
set keep_outs 0
foreach {net shape} $drawn {
  lassign $shape layer x1 y1 x2 y2
  if { $layer ni {Metal1 Metal2} } {
    continue
  }
  set x1 [expr { $x1 - $margin }]
  set x2 [expr { $x2 + $margin }]
  foreach inst $trunk_cells {
    set cell [$inst getBBox]
    if { $x1 < [$cell xMax] && $x2 > [$cell xMin] && $y1 < [$cell yMax] && $y2 > [$cell yMin] } {
      if { $x1 + $x2 < [$cell xMin] + [$cell xMax] } {
        set x2 [$cell xMin]
      } else {
        set x1 [$cell xMax]
      }
    }
  }
  if { $x2 > $x1 } {
    odb::dbBlockage_create [block] $x1 $y1 $x2 $y2
    incr keep_outs
  }
}
set trunk_via_count 0
foreach net $trunk_drawn {
  incr trunk_via_count [llength $trunk_vias($net)]
}
foreach net $trunk_drawn {
  write_trunk $net
}
detailed_placement

# Trees under the branch end and the APB clock, at most eight loads a driver
set_routing
estimate_parasitics -placement
set apb_net [[[block] findBTerm apb_pclk] getNet]
# A level may name the cells that drive the sink clusters
set leaf_option {}
if { [info exists tree(leaf_buffers)] } {
  set leaf_option [list -sink_clustering_buffer $tree(leaf_buffers)]
}
clock_tree_synthesis -clk_nets [list [$arm_net getName] [$apb_net getName]] \
  -buf_list $tree(buffers) -sink_clustering_size $tree(cluster_size) -max_skew $tree(max_skew) {*}$leaf_option
detailed_placement

# Balance
# The top's sinks are brought within reach of the partitions' mean register latency, which is the
# arrival at each partition pin plus the clock tree inside it from the partition's slow view. Delay
# cells go ahead of the branch end, since the top's own tree is the shallower one. The partitions'
# side is the drawn trunk, which takes no cell, so a top that comes out late is only reported.
# A partition view written before its own tree has none, and the balance then waits for one that has.
set partition_paths [clock_tree_paths [lindex $::env(BLOCK_LIBS_SLOW) 0]]
set partition_tree [expr { [table_at [dict get $partition_paths max] 0.0] > 0.0 }]
# Each new delay cell starts as the slowest, and is swapped for a faster one while it overshoots.
proc shortfall {} {
  estimate_parasitics -placement
  lassign [latencies] pin_arrivals partition_latencies top_latencies
  return [expr { [mean $partition_latencies] - [mean $top_latencies] }]
}

set delay_cells {}
while { $partition_tree && [llength $delay_cells] < $tree(balance_cells_max) } {
  if { [shortfall] < $tree(balance_step) } {
    break
  }
  set name clock_delay_[llength $delay_cells]
  lassign [$branch_end getLocation] x y
  insert_buffer -buffer_cell [lindex $tree(delay_cells) 0] -load_pins [list [$branch_end getName]/A] \
    -location [list [microns $x] [microns $y]] -buffer_name $name -net_name smp_clk_delay_[llength $delay_cells]
  foreach inst [[block] getInsts] {
    if { [string match $name* [$inst getName]] } {
      break
    }
  }
  foreach cell $tree(delay_cells) {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    if { [shortfall] > -$tree(balance_step) } {
      break
    }
  }
  lappend trunk_cells $inst
  lappend delay_cells $cell
}
# Repair keeps off the trunk and its delay cells, whose nets are clock nets too
foreach inst $trunk_cells {
  $inst setDoNotTouch 1
  lappend trunk_nets [[$inst findITerm X] getNet]
}
foreach net [lsort -unique $trunk_nets] {
  $net setSigType CLOCK
  $net setDoNotTouch 1
}
detailed_placement
estimate_parasitics -placement
lassign [latencies] pin_arrivals partition_latencies top_latencies

# Largest fan-out of any clock net
set widest 0
foreach net [[block] getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  set widest [expr { max($widest, $loads) }]
}

set spread [expr { [tcl::mathfunc::max {*}$pin_arrivals] - [tcl::mathfunc::min {*}$pin_arrivals] }]
write_figures $report_dir/clock_tree.txt [list \
  partition_pin_arrival_ns [lmap value $pin_arrivals { format %.3f $value }] \
  partition_pin_spread_ns [format %.3f $spread] \
  partition_latency_mean_ns [format %.3f [mean $partition_latencies]] \
  top_latency_mean_ns [format %.3f [mean $top_latencies]] \
  top_latency_min_ns [format %.3f [tcl::mathfunc::min {*}$top_latencies]] \
  top_latency_max_ns [format %.3f [tcl::mathfunc::max {*}$top_latencies]] \
  top_sinks [llength $top_latencies] \
  partition_view_has_tree $partition_tree \
  delay_cells $delay_cells \
  trunk_via_arrays $trunk_via_count \
  trunk_keep_outs $keep_outs \
  clock_net_max_fanout $widest]
report_clock_latency > $report_dir/clock_latency.rpt

mark_stage clock_tree_built
save_stage
