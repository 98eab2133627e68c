# Partitions in a 2x2 grid, the top's SRAMs in the east arm

source flow/common/stage.tcl
source flow/fantail_olc/level.tcl
open_stage

proc instances_of { master_name count } {
  set found {}
  foreach inst [[block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found $inst
    }
  }
  if { [llength $found] != $count } {
    error "expected $count instances of $master_name, found [llength $found]"
  }
  return [lsort -command compare_names $found]
}

proc compare_names { a b } {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc put_macro { inst x y orient } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

lassign [lmap value [notch_corner] { microns $value }] notch_x notch_y
set die [[block] getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

# Partitions
# u_part0 south-west R0, u_part1 north-west MX, u_part2 north-east R180, u_part3 south-east MY: each
# copy turns its interface corner (north-east in R0) to the centre of the grid. The response chain runs
# u_part0 to u_part3 and then into the arm, so in this order only one of its hops crosses the centre,
# and the last partition of the chain is the one beside the neck.
set partitions [instances_of $floorplan(partition) 4]
set partition_width [microns [[[lindex $partitions 0] getMaster] getWidth]]
set partition_height [microns [[[lindex $partitions 0] getMaster] getHeight]]
set east_column [expr { $notch_x - $partition_width }]
set north_row [expr { $die_height - $partition_height }]
foreach inst $partitions spot [list \
    [list 0 0 R0] \
    [list 0 $north_row MX] \
    [list $east_column $north_row R180] \
    [list $east_column 0 MY]] {
  put_macro $inst {*}$spot
}

# Dump queue SRAMs
# A pair at the east edge under the notch, pins facing each other across a channel of rows for
# their registers, next to the stream pins on the notch edge.
set halo_pin $macros(halo_pin_side)
set halo_other $macros(halo_other_side)
set queues [instances_of $macros(queue) 2]
set queue_width [microns [[[lindex $queues 0] getMaster] getWidth]]
set queue_height [microns [[[lindex $queues 0] getMaster] getHeight]]
set queue_x [snap [expr { $die_width - $queue_width }] 0.48]
set upper_y [snap [expr { $notch_y - $halo_other - $queue_height }] 3.78]
set lower_y [snap [expr { $upper_y - 2 * $halo_pin - $macros(queue_channel) - $queue_height }] 3.78]
put_macro [lindex $queues 0] $queue_x $lower_y MX
put_macro [lindex $queues 1] $queue_x $upper_y R0

# Bias SRAMs
# Side by side in the south-east corner, pins up towards the estimator in the middle of the arm.
set biases [instances_of $macros(bias) 2]
set bias_width [microns [[[lindex $biases 0] getMaster] getWidth]]
set east_x [snap [expr { $die_width - $bias_width }] 0.48]
set west_x [snap [expr { $east_x - 2 * $halo_other - $bias_width }] 0.48]
put_macro [lindex $biases 0] $west_x 0 MX
put_macro [lindex $biases 1] $east_x 0 MX

# SRAM halos, wider on the pin side (south in R0), kept free of cells by hard placement blockages
foreach inst [concat $queues $biases] {
  set box [$inst getBBox]
  set south $halo_other
  set north $halo_other
  if { [$inst getOrient] eq "R0" } {
    set south $halo_pin
  } else {
    set north $halo_pin
  }
  set left [expr { max([microns [$box xMin]] - $halo_other, 0) }]
  set right [expr { min([microns [$box xMax]] + $halo_other, $die_width) }]
  set bottom [expr { max([microns [$box yMin]] - $south, 0) }]
  set top [expr { min([microns [$box yMax]] + $north, $notch_y) }]
  odb::dbBlockage_create [block] [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]
}

# Strip beside the partitions' east edges, for pin access from the arm
foreach inst $partitions {
  set box [$inst getBBox]
  if { [$box xMax] == [dbu $notch_x] } {
    odb::dbBlockage_create [block] [$box xMax] [$box yMin] [dbu [expr { $notch_x + $macros(partition_keepout) }]] [$box yMax]
  }
}
cut_rows -halo_width_x $halo_other -halo_width_y $halo_other

set lines {}
foreach inst [concat $partitions $queues $biases] {
  set box [$inst getBBox]
  lappend lines [$inst getName] [format "%s %s at %.2f %.2f to %.2f %.2f" [[$inst getMaster] getName] \
    [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
write_figures $report_dir/macros.txt $lines

save_stage
