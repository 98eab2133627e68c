# Scripted fixes on the routed block: setup and hold repair with incremental routes, only where
# the extracted timing fails

source flow/common/stage.tcl
open_stage

set_routing
foreach port $scan(control_ports) {
  unset_case_analysis [get_ports $port]
}
load_parasitics

set setup_before [worst_slack -corner slow -max]
set hold_before [worst_slack -corner fast -min]
set changed 0
if { $setup_before < 0 || $hold_before < 0 } {
  set changed 1
  remove_fillers
  global_route -start_incremental
  if { $setup_before < 0 } {
    repair_timing -setup
  }
  if { $hold_before < 0 } {
    repair_timing -hold -hold_margin $eco(hold_margin)
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $route(end_iteration)
  filler_placement $route(fill_cells)
  connect_supplies
  check_placement -verbose
  load_parasitics
}

write_figures $report_dir/eco.txt [list \
  changed $changed \
  setup_wns_before_ns [format %.3f $setup_before] \
  hold_wns_before_ns [format %.3f $hold_before] \
  setup_wns_after_ns [format %.3f [worst_slack -corner slow -max]] \
  hold_wns_after_ns [format %.3f [worst_slack -corner fast -min]]]

save_stage
