# Detailed route, and the router's own check

source flow/common/stage.tcl
source flow/fantail_olc/level.tcl
open_stage

set_routing
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 0

mark_stage routed
save_stage
