# Filler cells, without decap, whose Metal1 would break IHP's M1.b beside the finished wires

source flow/common/stage.tcl
open_stage

filler_placement $route(fill_cells)
connect_supplies
check_placement -verbose

save_stage
