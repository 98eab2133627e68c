# Filler cells, without decap, and the supply connections of every cell

source flow/common/stage.tcl
source flow/fantail_olc/level.tcl
open_stage

filler_placement $fill(cells)
global_connect
check_placement -verbose

save_stage
