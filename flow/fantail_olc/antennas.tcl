# Antenna diodes beside the partitions' pins
# The partition abstract carries no antenna areas, so a wire that runs into a partition input, or out
# of a partition to a top gate, can break the antenna rule unseen. A diode goes beside each partition
# input on the top's side of the edge, and beside each top gate that a partition output drives.

source flow/common/stage.tcl
source flow/fantail_olc/level.tcl
open_stage

set master [[ord::get_db] findMaster $antenna(cell)]
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]

proc add_diode { name net x y } {
  set inst [odb::dbInst_create [block] $::master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set inputs 0
set gates 0
foreach partition [[block] getInsts] {
  if { [[$partition getMaster] getName] ne $floorplan(partition) } {
    continue
  }
  set box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    # The clock stubs are kept as built and run a few microns on the trunk's wide rule
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] } {
      continue
    }
    set pin_box [$iterm getBBox]
    if { [$iterm isInputSignal] } {
      set y [expr { [$pin_box yMax] >= [$box yMax] ? [$box yMax] + $row_height : [$box yMin] - 2 * $row_height }]
      add_diode antenna_[$partition getName]_$inputs $net [$pin_box xMin] $y
      incr inputs
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if { ![$load isInputSignal] || [[$inst getMaster] isBlock] } {
        continue
      }
      lassign [$inst getLocation] x y
      add_diode antenna_gate_$gates $net $x $y
      incr gates
    }
  }
}

global_connect
detailed_placement
check_placement -verbose

write_figures $report_dir/antennas.txt [list \
  partition_input_diodes $inputs \
  partition_load_diodes $gates]

save_stage
