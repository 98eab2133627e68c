# Global placement, with each SRAM's output register in a strip along its pin edge
#
# At 6.666 ns the bias history SRAMs' reads leave about half a nanosecond, and the placer had pulled
# their output registers up to 350 um away towards the logic that reads them. A region for each
# wrapper's registers, just past the halo on the pin edge and as wide as the output pins, keeps the
# path from the macro to its register short. The queue SRAMs' two-cycle reads get the same strips.

source flow/common/stage.tcl
open_stage

set_routing

foreach macro [[block] getInsts] {
  set master [$macro getMaster]
  if { ![$master isBlock] || ![string match $place(capture_macros) [$master getName]] } {
    continue
  }
  set wrapper [regsub {\.u_macro$} [$macro getName] ""]
  set registers {}
  foreach inst [[block] getInsts] {
    if { [string match "$wrapper.dout_q*" [$inst getName]] } {
      lappend registers $inst
    }
  }
  if { [llength $registers] == 0 } {
    error "no output registers found for [$macro getName]"
  }

  # Span of the output pins, and the edge they lie on
  set pin_x {}
  set pin_y {}
  foreach iterm [$macro getITerms] {
    if { [string match A_DOUT* [[$iterm getMTerm] getName]] } {
      set box [$iterm getBBox]
      lappend pin_x [$box xMin] [$box xMax]
      lappend pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
  }
  set outline [$macro getBBox]
  set pin_sum 0
  foreach y $pin_y {
    incr pin_sum $y
  }
  set pin_mean [expr { $pin_sum / [llength $pin_y] }]
  set halo [dbu $macros(halo_pin_side)]
  set depth [dbu $place(capture_depth)]
  if { abs($pin_mean - [$outline yMax]) < abs($pin_mean - [$outline yMin]) } {
    set y1 [expr { [$outline yMax] + $halo }]
    set y2 [expr { $y1 + $depth }]
  } else {
    set y2 [expr { [$outline yMin] - $halo }]
    set y1 [expr { $y2 - $depth }]
  }
  set pin_x [lsort -integer $pin_x]
  set x1 [expr { max([lindex $pin_x 0], [$outline xMin]) }]
  set x2 [expr { min([lindex $pin_x end], [$outline xMax]) }]

  set region [odb::dbRegion_create [block] ${wrapper}_capture]
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  foreach register $registers {
    $region addInst $register
  }
  puts [format "capture strip %s: %d registers in (%.2f %.2f) (%.2f %.2f)" $wrapper [llength $registers] \
    [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
}

set options [list -density $place(density)]
if { $place(timing_driven) } {
  lappend options -timing_driven
}
global_placement {*}$options

save_stage
