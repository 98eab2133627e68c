# Room for the spare groups given back: the placement blockages and Metal2 obstructions that held it
# go, and fill takes the free sites, where the spare stage then finds them

source flow/common/stage.tcl
source flow/lp/spare_room_boxes.tcl
open_stage

set boxes [spare_room_boxes]
set removed 0
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  if { [lsearch -exact $boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] >= 0 } {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
if { $removed != [llength $boxes] } {
  error "removed $removed blockages of room for spares, [llength $boxes] expected"
}
set cleared 0
foreach obstruction [[block] getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] eq $spare(room_layer)
       && [lsearch -exact $boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] >= 0 } {
    odb::dbObstruction_destroy $obstruction
    incr cleared
  }
}
if { $cleared != [llength $boxes] } {
  error "removed $cleared $spare(room_layer) obstructions of room for spares, [llength $boxes] expected"
}

filler_placement $route(fill_cells)
connect_supplies
check_placement -verbose

write_figures $report_dir/spare_room.txt [list boxes $removed]

save_stage
