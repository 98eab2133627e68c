# Setup at the slow corner and hold at the fast one, behind the clock tree

source flow/common/stage.tcl
source flow/fantail_olc/level.tcl
open_stage

set_routing

# Shift paths are repaired too, so the scan controls stay free
foreach port $scan(control_ports) {
  unset_case_analysis [get_ports $port]
}
estimate_parasitics -placement

repair_timing -setup -setup_margin $repair(setup_margin)
repair_timing -hold -hold_margin $repair(hold_margin)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Response chain: every hop between partitions runs through the top and is checked for hold here
set hops [get_pins -quiet {u_part*/rsp_in_*}]
set timing $report_dir/repair_timing.rpt
report_checks -corner slow -path_delay max -group_path_count $report(path_count) -digits 3 > $timing
report_checks -corner fast -path_delay min -group_path_count $report(path_count) -digits 3 >> $timing
report_checks -corner fast -path_delay min -to $hops -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

set chain_hold 1e9
foreach pin $hops {
  set chain_hold [expr { min($chain_hold, [get_property $pin slack_min]) }]
}

write_figures $report_dir/repair.txt [list \
  setup_wns_ns [format %.3f [worst_slack -corner slow -max]] \
  setup_tns_ns [format %.3f [total_negative_slack -corner slow -max]] \
  hold_wns_ns [format %.3f [worst_slack -corner fast -min]] \
  hold_tns_ns [format %.3f [total_negative_slack -corner fast -min]] \
  response_chain_hold_ns [format %.3f $chain_hold] \
  cells [llength [[block] getInsts]]]

save_stage
