# Repair of slew, load and fan-out, then legal placement

source flow/common/stage.tcl
open_stage

set_routing

# The functional constraints hold the scan controls constant, which keeps repair off their nets
foreach port $scan(control_ports) {
  unset_case_analysis [get_ports $port]
}

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage
