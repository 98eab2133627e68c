# Repair of slew, load and fan-out, then legal placement, with the shared ties of the start split first

source flow/common/stage.tcl
open_stage

set_routing

# A level may place again around the chains stitched after global placement
if { $place(after_stitch) } {
  set options [list -incremental -density $place(density)]
  if { $place(timing_driven) } {
    lappend options -timing_driven
  }
  global_placement {*}$options
}

# The functional constraints hold the scan controls constant, which keeps repair off their nets
foreach port $scan(control_ports) {
  unset_case_analysis [get_ports $port]
}

# A buffer at every switching port, which sign-off asks for and repair keeps
buffer_ports -inputs -outputs

# Each constant pin gets a tie beside it, and repair merges neighbours again: the floorplan's
# shared ties took their loads in name order, and their nets crossed the crowded column east of the
# dump SRAMs
foreach pin $kit(tie_pins) {
  repair_tie_fanout [lindex [get_lib_pins */$pin] 0]
}

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage
