# Placed timing, utilization and the placed DEF

source flow/common/stage.tcl
open_stage

estimate_parasitics -placement

# Setup at the slow corner, hold at the fast one, ideal clocks
set timing $report_dir/place_timing.rpt
report_checks -corner slow -path_delay max -format end -group_path_count $report(path_count) > $timing
report_checks -corner fast -path_delay min -format end -group_path_count $report(path_count) >> $timing
report_checks -corner slow -path_delay max -group_path_count $report(path_count) \
  -fields {slew cap fanout} -digits 3 >> $timing
report_checks -corner fast -path_delay min -group_path_count $report(path_count) \
  -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

# Shift enable tree: buffers and inverters, levels, largest fan-out
proc enable_tree { net level } {
  set buffers 0
  set levels $level
  set fanout 0
  set widest 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    if { [get_property $cell is_buffer] || [get_property $cell is_inverter] } {
      lassign [enable_tree [[$inst getFirstOutput] getNet] [expr { $level + 1 }]] below deepest wide
      incr buffers [expr { $below + 1 }]
      set levels [expr { max($levels, $deepest) }]
      set widest [expr { max($widest, $wide) }]
    }
  }
  return [list $buffers $levels [expr { max($fanout, $widest) }]]
}
lassign [enable_tree [[[block] findBTerm $scan(enable)] getNet] 0] enable_buffers enable_levels enable_fanout

# Utilization of the core less the SRAMs
set core [[block] getCoreArea]
set core_area [expr { [microns [$core dx]] * [microns [$core dy]] }]
set macro_area 0.0
set cell_area 0.0
set cell_count 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
    incr cell_count
  }
}

set keepout_area 0.0
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  set keepout_area [expr { $keepout_area + [microns [$box dx]] * [microns [$box dy]] }]
}

write_figures $report_dir/place.txt [list \
  setup_wns_ns [format %.3f [worst_slack -corner slow -max]] \
  setup_tns_ns [format %.3f [total_negative_slack -corner slow -max]] \
  hold_wns_ns [format %.3f [worst_slack -corner fast -min]] \
  cells $cell_count \
  cell_area_um2 [format %.1f $cell_area] \
  core_area_um2 [format %.1f $core_area] \
  macro_area_um2 [format %.1f $macro_area] \
  sram_keepout_um2 [format %.1f $keepout_area] \
  utilization_free_core [format %.3f [expr { $cell_area / ($core_area - $keepout_area) }]] \
  utilization_with_macros [format %.3f [expr { ($cell_area + $macro_area) / $core_area }]] \
  scan_enable_buffers $enable_buffers \
  scan_enable_levels $enable_levels \
  scan_enable_max_fanout $enable_fanout]

write_def $::env(STAGE_OUTPUT)
