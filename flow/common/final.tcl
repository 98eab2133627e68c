# Final database, DEF and netlist, then timing at every corner on extracted wires

source flow/common/stage.tcl
source flow/common/clock_report.tcl
open_stage

# Database and DEF before extraction, which drops the router's patches
save_stage
write_def $build_dir/final.def
write_verilog $build_dir/final.v

load_parasitics
foreach corner $corners {
  file copy -force $report_dir/$corner.spef $build_dir/final_$corner.spef
}

# Setup and hold at each corner
set timing $report_dir/final_timing.rpt
set channel [open $timing w]
close $channel
set figures {}
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count $report(path_count) -digits 3 >> $timing
  report_checks -corner $corner -path_delay min -group_path_count $report(path_count) -digits 3 >> $timing
  lappend figures \
    ${corner}_setup_wns_ns [format %.3f [worst_slack -corner $corner -max]] \
    ${corner}_setup_tns_ns [format %.3f [total_negative_slack -corner $corner -max]] \
    ${corner}_hold_wns_ns [format %.3f [worst_slack -corner $corner -min]] \
    ${corner}_hold_tns_ns [format %.3f [total_negative_slack -corner $corner -min]]
  lappend figures {*}[clock_figures $pins(clock) $corner]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

# Utilization of the core less the SRAMs and their halos, fill and decap left out
set core [[block] getCoreArea]
set core_area [expr { [microns [$core dx]] * [microns [$core dy]] }]
set cell_area 0.0
set cell_count 0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![$master isFiller] && ![string match sg13g2_decap* [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
    incr cell_count
  }
}
set keepout_area 0.0
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  set keepout_area [expr { $keepout_area + [microns [$box dx]] * [microns [$box dy]] }]
}
lappend figures \
  cells $cell_count \
  cell_area_um2 [format %.1f $cell_area] \
  core_area_um2 [format %.1f $core_area] \
  utilization_free_core [format %.3f [expr { $cell_area / ($core_area - $keepout_area) }]] \
  utilization_with_macros [format %.3f [expr { ($cell_area + $macro_area) / $core_area }]]
write_figures $report_dir/final.txt $figures
