# Global placement

source flow/common/stage.tcl
source flow/fantail_olc/level.tcl
open_stage

set_routing

set options [list -density $place(density)]
if { $place(timing_driven) } {
  lappend options -timing_driven
}
global_placement {*}$options

save_stage
