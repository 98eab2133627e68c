# Placed timing, the east arm's utilization and the placed DEF

source flow/common/stage.tcl
source flow/fantail_olc/level.tcl
open_stage

estimate_parasitics -placement

# Setup at the slow corner, hold at the fast one, ideal clocks
set timing $report_dir/place_timing.rpt
report_checks -corner slow -path_delay max -group_path_count $report(path_count) \
  -fields {slew cap fanout} -digits 3 > $timing
report_checks -corner fast -path_delay min -group_path_count $report(path_count) \
  -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

# Utilization of the east arm
# The arm is the die's east third under the notch. Its free area leaves out the SRAMs with their
# halos, which are the hard placement blockages there. Four equal partitions fix the arm's size, so
# the top's logic cannot fill it to the partitions' 62%.
lassign [notch_corner] notch_x notch_y
set die [[block] getDieArea]
set arm_area [expr { [microns [expr { [$die xMax] - $notch_x }]] * [microns $notch_y] }]
set keepout_area 0.0
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  set width [expr { min([$box xMax], [$die xMax]) - max([$box xMin], $notch_x) }]
  set height [expr { min([$box yMax], $notch_y) - max([$box yMin], [$die yMin]) }]
  if { $width > 0 && $height > 0 } {
    set keepout_area [expr { $keepout_area + [microns $width] * [microns $height] }]
  }
}
set arm_cells 0.0
set channel_cells 0.0
set cell_count 0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  incr cell_count
  lassign [$inst getLocation] x y
  if { $x >= $notch_x && $y < $notch_y } {
    set arm_cells [expr { $arm_cells + $area }]
  } else {
    set channel_cells [expr { $channel_cells + $area }]
  }
}
set die_area [expr { [microns [$die dx]] * [microns [$die dy]] }]
set notch_area [expr { [microns [expr { [$die xMax] - $notch_x }]] * [microns [expr { [$die yMax] - $notch_y }]] }]

write_figures $report_dir/place.txt [list \
  setup_wns_ns [format %.3f [worst_slack -corner slow -max]] \
  setup_tns_ns [format %.3f [total_negative_slack -corner slow -max]] \
  hold_wns_ns [format %.3f [worst_slack -corner fast -min]] \
  cells $cell_count \
  cell_area_arm_um2 [format %.1f $arm_cells] \
  cell_area_channels_um2 [format %.1f $channel_cells] \
  arm_area_um2 [format %.1f $arm_area] \
  arm_sram_keepout_um2 [format %.1f $keepout_area] \
  utilization_arm_free [format %.3f [expr { $arm_cells / ($arm_area - $keepout_area) }]] \
  macro_area_um2 [format %.1f $macro_area] \
  die_area_um2 [format %.1f $die_area] \
  outline_area_um2 [format %.1f [expr { $die_area - $notch_area }]]]

write_def $build_dir/placed.def
