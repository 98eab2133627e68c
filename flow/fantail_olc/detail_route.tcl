# Detailed route, and the router's own check

source flow/common/stage.tcl
source flow/fantail_olc/level.tcl
open_stage

set_routing
set violations_file $report_dir/route_drc.rpt
file delete $violations_file
detailed_route -output_drc $violations_file -verbose 0

# The router writes its report only where violations are left
set violations 0
if { [file exists $violations_file] } {
  set channel [open $violations_file r]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
write_figures $report_dir/detail_route.txt [list violations $violations]

mark_stage routed
save_stage
