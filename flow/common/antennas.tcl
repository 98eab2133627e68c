# Antenna repair on the global routes

source flow/common/stage.tcl
open_stage

set_routing

repair_antennas $routing(antenna_cell) -ratio_margin $routing(antenna_margin)
connect_supplies
check_placement -verbose
set violations [check_antennas -report_file $report_dir/antennas.rpt]

write_figures $report_dir/antennas.txt [list \
  antenna_cells [llength [lsearch -all [lmap inst [[block] getInsts] { [$inst getMaster] getName }] $routing(antenna_cell)]] \
  violations $violations]
if { $violations > 0 } {
  error "$violations antenna violations left on the global routes"
}

save_stage
