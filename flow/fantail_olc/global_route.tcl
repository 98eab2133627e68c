# Global route, antenna repair and the congestion map

source flow/common/stage.tcl
source flow/fantail_olc/level.tcl
open_stage

set_routing

# The router writes its congestion report only when overflow is left, so an old one goes first
set congestion $report_dir/congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -verbose
set overflow 0
set category [[block] findMarkerCategory "Global route"]
if { $category ne "NULL" } {
  set overflow [$category getMarkerCount]
}
repair_antennas $antenna(cell) -ratio_margin $antenna(ratio_margin)
detailed_placement
check_placement -verbose

estimate_parasitics -global_routing
set timing $report_dir/global_route_timing.rpt
report_checks -corner slow -path_delay max -group_path_count $report(path_count) -digits 3 > $timing
report_checks -corner fast -path_delay min -group_path_count $report(path_count) -digits 3 >> $timing

write_figures $report_dir/global_route.txt [list \
  setup_wns_ns [format %.3f [worst_slack -corner slow -max]] \
  setup_tns_ns [format %.3f [total_negative_slack -corner slow -max]] \
  hold_wns_ns [format %.3f [worst_slack -corner fast -min]] \
  hold_tns_ns [format %.3f [total_negative_slack -corner fast -min]] \
  overflow_edges $overflow]
if { $overflow > 0 } {
  error "global route leaves $overflow gcell edges over capacity, see $congestion"
}

save_stage
