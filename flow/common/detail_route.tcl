# Decoupling cells, then detailed route

source flow/common/stage.tcl
open_stage

set_routing

# Decap goes in before routing, where its Metal1 stays clear of the signal wires (IHP's M1.b)
set decap_cells {}
foreach {cell capacitance} $route(decap_cells) {
  lappend decap_cells $cell $capacitance
}
analyze_power_grid -net $grid(power_net) -fed_at_ports
insert_decap -target_cap $route(decap_target) -cells $decap_cells -net $grid(power_net)
connect_supplies
check_placement -verbose

set violations_file $report_dir/route_drc.rpt
detailed_route -output_drc $violations_file -droute_end_iter $route(end_iteration) -verbose 1
set violations 0
if { [file exists $violations_file] } {
  set channel [open $violations_file r]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
mark_stage routed

write_figures $report_dir/detail_route.txt [list \
  decap_cells [llength [lsearch -all -glob [lmap inst [[block] getInsts] { [$inst getMaster] getName }] sg13g2_decap*]] \
  violations $violations]
if { $violations > 0 } {
  error "$violations routing violations, see $violations_file"
}

save_stage
