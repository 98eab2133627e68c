# Places of the spare-cell groups on a released routed database, found by query and written to
# SPARE_POINTS; the layout is not changed.
#
# A regular grid of spare(pitch) from spare(origin) over the die, each point kept where it lies
# clear of every keep-out (placement blockages and halos, macros, the clock trunk's cells and the
# die's edge, each widened by spare(clearance)) and has free sites for two groups within
# spare(window). Where a grid point's cell holds more registers than spare(dense_factor) times the
# mean of the cells that hold any, a further group goes to the free site nearest those registers'
# centre. Last, while some register lies farther than spare(reach_um) from every group (Manhattan
# distance, centre to centre), a group goes to the free site nearest the farthest such register.

source flow/common/stage.tcl
source flow/eco/sites.tcl
source flow/spares/common.tcl

read_views
read_db $::env(STAGE_INPUT)

set keepouts [spare_keepouts]
set free_runs [spare_free_runs $keepouts]
if { [llength $free_runs] == 0 } {
  error "no free sites clear of the keep-outs"
}

lassign $spare(pitch) pitch_x pitch_y
lassign $spare(origin) origin_x origin_y
set die [[block] getDieArea]
set window [dbu $spare(window)]
set group_area [spare_group_area]

proc free_area_near { x y } {
  global free_runs window
  set area 0
  foreach run $free_runs {
    lassign $run cx cy width height
    if { abs($cx - $x) <= $window && abs($cy - $y) <= $window } {
      set area [expr { $area + double($width) * $height }]
    }
  }
  return $area
}

# Grid
set points {}
for { set y [dbu $origin_y] } { $y < [$die yMax] } { set y [expr { $y + [dbu $pitch_y] }] } {
  for { set x [dbu $origin_x] } { $x < [$die xMax] } { set x [expr { $x + [dbu $pitch_x] }] } {
    if { [spare_inside $keepouts $x $y] } {
      continue
    }
    if { [free_area_near $x $y] < 2 * $group_area } {
      continue
    }
    lappend points [list $x $y grid]
  }
}
if { [llength $points] == 0 } {
  error "no grid point clear of the keep-outs"
}

# Registers of the design: sequential standard cells, not blocks
set registers {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if { [$master isSequential] && ![$master isBlock] && ![string match $spare(prefix)* [$inst getName]] } {
    lappend registers [spare_centre $inst]
  }
}
if { [llength $registers] == 0 } {
  error "no registers"
}

# Denser cells of the grid get a second group
set counts {}
foreach point $points {
  lassign $point x y
  set members {}
  foreach register $registers {
    lassign $register rx ry
    if { abs($rx - $x) <= [dbu $pitch_x] / 2 && abs($ry - $y) <= [dbu $pitch_y] / 2 } {
      lappend members $register
    }
  }
  lappend counts $members
}
set occupied [lmap members $counts { expr { [llength $members] > 0 ? [llength $members] : [continue] } }]
set mean [expr { [tcl::mathop::+ {*}$occupied] / double([llength $occupied]) }]
set grid_points $points
foreach point $grid_points members $counts {
  if { [llength $members] > $spare(dense_factor) * $mean } {
    set sx 0.0
    set sy 0.0
    foreach register $members {
      set sx [expr { $sx + [lindex $register 0] }]
      set sy [expr { $sy + [lindex $register 1] }]
    }
    lassign [spare_nearest_free $free_runs [expr { round($sx / [llength $members]) }] [expr { round($sy / [llength $members]) }]] x y
    lappend points [list $x $y dense]
    puts "dense: grid point [microns [lindex $point 0]] [microns [lindex $point 1]] holds [llength $members] registers, mean [format %.0f $mean]"
  }
}

# Registers out of reach get a group of their own
set bound [dbu $spare(reach_um)]
while { 1 } {
  set farthest {}
  set farthest_distance -1
  foreach register $registers {
    set distance [spare_distance_to $points $register]
    if { $distance > $farthest_distance } {
      set farthest $register
      set farthest_distance $distance
    }
  }
  if { $farthest_distance <= $bound } {
    break
  }
  lassign [spare_nearest_free $free_runs {*}$farthest] x y
  if { abs($x - [lindex $farthest 0]) + abs($y - [lindex $farthest 1]) > $bound } {
    error "register at [microns [lindex $farthest 0]] [microns [lindex $farthest 1]] um has no free site within $spare(reach_um) um"
  }
  lappend points [list $x $y cover]
}

set channel [open $::env(SPARE_POINTS) w]
puts $channel "# group x_um y_um kind, from [file tail $::env(STAGE_INPUT)]"
set index 0
set kinds [dict create grid 0 dense 0 cover 0]
foreach point $points {
  lassign $point x y kind
  puts $channel [format "%s %.2f %.2f %s" [spare_group_name $index] [microns $x] [microns $y] $kind]
  dict incr kinds $kind
  incr index
}
close $channel

set cells_per_group [expr { [spare_mix_cells] + [spare_tie_count] }]
write_figures $report_dir/spare_pattern.txt [list \
  groups [llength $points] \
  grid_groups [dict get $kinds grid] \
  dense_groups [dict get $kinds dense] \
  cover_groups [dict get $kinds cover] \
  registers [llength $registers] \
  mean_registers_per_cell [format %.1f $mean] \
  cells_per_group $cells_per_group \
  ties_per_group [spare_tie_count] \
  cells_added [expr { [llength $points] * $cells_per_group }] \
  tie_nets [expr { [llength $points] * [spare_tie_count] }] \
  group_area_um2 [format %.1f [expr { $group_area / double([dbu 1] * [dbu 1]) }]] \
  worst_reach_um [format %.1f [microns [tcl::mathfunc::max {*}[lmap register $registers { spare_distance_to $points $register }]]]]]
