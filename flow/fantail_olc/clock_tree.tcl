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
create_ndr -name clock_trunk -width $tree(trunk_width) -spacing $tree(trunk_spacing)
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_placement

# Trees under the branch end and the APB clock, at most eight loads a driver
set_routing
estimate_parasitics -placement
set apb_net [[[block] findBTerm apb_pclk] getNet]
clock_tree_synthesis -clk_nets [list [$arm_net getName] [$apb_net getName]] \
  -buf_list $tree(buffers) -sink_clustering_size $tree(cluster_size) -max_skew $tree(max_skew)
detailed_placement

# Balance
# The top's sinks are brought within reach of the partitions' mean register latency, which is the
# arrival at each partition pin plus the clock tree inside it from the partition's slow view. Delay
# cells go ahead of the branch end when the top is early, or ahead of the stub buffer when the
# partitions are, so that the four stubs stay matched.
proc clock_tree_paths { lib_file } {
  set channel [open $lib_file r]
  set text [read $channel]
  close $channel
  set templates [dict create scalar {0.0 1.0}]
  foreach {- name values} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\s*\("([^"]*)"\)} $text] {
    dict set templates $name [split $values ,]
  }
  set paths {}
  foreach {- kind template values} [regexp -all -inline {timing_type\s*:\s*(min|max)_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text] {
    set values [split $values ,]
    if { [llength $values] == 1 } {
      lappend values [lindex $values 0]
    }
    dict set paths $kind [list [dict get $templates $template] $values]
  }
  if { [dict size $paths] != 2 } {
    error "no min and max clock tree paths in $lib_file"
  }
  return $paths
}

proc table_at { table slew } {
  lassign $table slews values
  set last [expr { [llength $slews] - 2 }]
  for {set i 0} {$i < $last && $slew > [lindex $slews $i+1]} {incr i} {}
  set x0 [lindex $slews $i]
  set x1 [lindex $slews $i+1]
  set share [expr { min(1.0, max(0.0, ($slew - $x0) / ($x1 - $x0))) }]
  return [expr { [lindex $values $i] + $share * ([lindex $values $i+1] - [lindex $values $i]) }]
}

# A partition view written before its own tree has none, and the balance then waits for one that has.
set partition_paths [clock_tree_paths [lindex $::env(BLOCK_LIBS_SLOW) 0]]
set partition_tree [expr { [table_at [dict get $partition_paths max] 0.0] > 0.0 }]
proc latencies {} {
  global partition_paths
  estimate_parasitics -placement
  set partition {}
  set pins {}
  foreach name {u_part0 u_part1 u_part2 u_part3} {
    set pin [get_pins $name/$::pins(clock)]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    set inside [expr { ([table_at [dict get $partition_paths min] $slew] + [table_at [dict get $partition_paths max] $slew]) / 2 }]
    lappend pins $arrival
    lappend partition [expr { $arrival + $inside }]
  }
  set top {}
  foreach pin [all_registers -clock [get_clocks $::pins(clock)] -clock_pins] {
    if { [string match u_part* [get_full_name $pin]] } {
      continue
    }
    lappend top [get_property $pin arrival_max_rise]
  }
  return [list $pins $partition $top]
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Each new delay cell starts as the slowest, and is swapped for a faster one while it overshoots.
proc shortfall {} {
  lassign [latencies] pin_arrivals partition_latencies top_latencies
  return [expr { [mean $partition_latencies] - [mean $top_latencies] }]
}

set delay_cells {}
while { $partition_tree && [llength $delay_cells] < $tree(balance_cells_max) } {
  set early [shortfall]
  if { abs($early) < $tree(balance_step) } {
    break
  }
  set late_side [expr { $early > 0 ? $branch_end : $stub_driver }]
  set sign [expr { $early > 0 ? 1 : -1 }]
  set name clock_delay_[llength $delay_cells]
  lassign [$late_side getLocation] x y
  insert_buffer -buffer_cell [lindex $tree(delay_cells) 0] -load_pins [list [$late_side getName]/A] \
    -location [list [microns $x] [microns $y]] -buffer_name $name -net_name smp_clk_delay_[llength $delay_cells]
  foreach inst [[block] getInsts] {
    if { [string match $name* [$inst getName]] } {
      break
    }
  }
  foreach cell $tree(delay_cells) {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    if { $sign * [shortfall] > -$tree(balance_step) } {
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
  clock_net_max_fanout $widest]
report_clock_latency > $report_dir/clock_latency.rpt

mark_stage clock_tree_built
save_stage
