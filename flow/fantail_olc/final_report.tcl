# Extracted timing at both corners, the final DEF and netlist

source flow/common/stage.tcl
source flow/fantail_olc/level.tcl
open_stage

write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_sdc $build_dir/final.sdc

load_parasitics
set timing $report_dir/final_timing.rpt
report_checks -corner slow -path_delay max -group_path_count $report(path_count) -digits 3 > $timing
report_checks -corner fast -path_delay min -group_path_count $report(path_count) -digits 3 >> $timing
report_checks -corner fast -path_delay min -to [get_pins -quiet {u_part*/rsp_in_*}] -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_clock_latency > $report_dir/final_clock_latency.rpt

# Design rules checked afresh, after the ECO's routes
drt::check_drc -output_file $report_dir/final_drc.rpt
set markers [open $report_dir/final_drc.rpt r]
set violations [regexp -all -line {^\s*violation type} [read $markers]]
close $markers

set die [[block] getDieArea]
lassign [notch_corner] notch_x notch_y
set outline [expr { [microns [$die dx]] * [microns [$die dy]] - [microns [expr { [$die xMax] - $notch_x }]] * [microns [expr { [$die yMax] - $notch_y }]] }]
write_figures $report_dir/final.txt [list \
  setup_wns_ns [format %.3f [worst_slack -corner slow -max]] \
  setup_tns_ns [format %.3f [total_negative_slack -corner slow -max]] \
  hold_wns_ns [format %.3f [worst_slack -corner fast -min]] \
  hold_tns_ns [format %.3f [total_negative_slack -corner fast -min]] \
  router_violations $violations \
  cells [llength [[block] getInsts]] \
  outline_area_um2 [format %.1f $outline]]
