# Clock tree, then setup and hold repair behind it

source flow/common/stage.tcl
source flow/common/clock_report.tcl
open_stage

set_routing

# Repair times the shift paths too, so the scan controls stay free
proc free_scan_controls {} {
  foreach port $::scan(control_ports) {
    unset_case_analysis [get_ports $port]
  }
}
free_scan_controls

# Tree: IHP's fan-out limit of 8 holds at the leaves too, and skew is bounded so the builder
# does not spend it on data paths
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts(cluster_size) -max_skew $cts(max_skew) \
  -max_sink_slew $cts(max_sink_slew) -buf_list $cts(buffers)
mark_stage clock_tree_built

# Port budgets now count from the registers' mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
free_scan_controls
estimate_parasitics -placement

write_figures $report_dir/cts_tree.txt [clock_figures $pins(clock) slow]

# Setup at the slow corner, hold at the fast one
repair_timing -setup -setup_margin $cts(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_figures $report_dir/cts.txt [concat [list \
  setup_wns_ns [format %.3f [worst_slack -corner slow -max]] \
  setup_tns_ns [format %.3f [total_negative_slack -corner slow -max]] \
  hold_wns_ns [format %.3f [worst_slack -corner fast -min]] \
  hold_tns_ns [format %.3f [total_negative_slack -corner fast -min]]] \
  [clock_figures $pins(clock) slow]]

set timing $report_dir/cts_timing.rpt
report_checks -corner slow -path_delay max -group_path_count $report(path_count) -digits 3 > $timing
report_checks -corner fast -path_delay min -group_path_count $report(path_count) -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

save_stage
