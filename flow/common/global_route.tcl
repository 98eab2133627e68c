# Antenna diodes at the block's inputs, global route, and repair on its wires

source flow/common/stage.tcl
open_stage

set_routing
foreach port $scan(control_ports) {
  unset_case_analysis [get_ports $port]
}

# The parent's wire joins each input on the pin's layer, so its charge reaches our gates, and a
# block abstract carries no antenna values: a diode beside each input pin protects them.
set diode_master [[ord::get_db] findMaster $routing(antenna_cell)]
set diode_pin [lindex [lmap mterm [$diode_master getMTerms] { expr { [$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue] } }] 0]
set diodes 0
set core [[block] getCoreArea]
foreach bterm [[block] getBTerms] {
  if { [$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" } {
    continue
  }
  set box [$bterm getBBox]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$diode_master getWidth]) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$diode_master getHeight]) }]
  set diode [odb::dbInst_create [block] $diode_master "input_diode_[incr diodes]"]
  [$diode findITerm $diode_pin] connect [$bterm getNet]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  $diode setDoNotTouch 1
}
connect_supplies
detailed_placement
check_placement -verbose

# Global route, with every round the router needs to clear the overflow
set congestion $report_dir/congestion.rpt
global_route -congestion_iterations $routing(congestion_iterations) -congestion_report_file $congestion

# Repair on the global routes' wires
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $cts(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
global_route -end_incremental
check_placement -verbose

# A fresh route of the repaired netlist is the one judged. The router keeps its overflow markers in
# the database and reports old ones again, so they go first.
proc route_markers {} {
  set category [[block] findMarkerCategory "Global route"]
  if { $category eq "NULL" } {
    return 0
  }
  return [$category getMarkerCount]
}
set first_overflow [route_markers]
set category [[block] findMarkerCategory "Global route"]
if { $category ne "NULL" } {
  odb::dbMarkerCategory_destroy $category
}
file delete $congestion
global_route -congestion_iterations $routing(congestion_iterations) -congestion_report_file $congestion
set overflow [route_markers]

estimate_parasitics -global_routing
write_figures $report_dir/global_route.txt [list \
  setup_wns_ns [format %.3f [worst_slack -corner slow -max]] \
  setup_tns_ns [format %.3f [total_negative_slack -corner slow -max]] \
  hold_wns_ns [format %.3f [worst_slack -corner fast -min]] \
  hold_tns_ns [format %.3f [total_negative_slack -corner fast -min]] \
  first_route_overflow_edges $first_overflow \
  overflow_edges $overflow \
  input_diodes $diodes]

set timing $report_dir/global_route_timing.rpt
report_checks -corner slow -path_delay max -group_path_count $report(path_count) -digits 3 > $timing
report_checks -corner fast -path_delay min -group_path_count $report(path_count) -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

if { $overflow > 0 } {
  error "global route leaves $overflow gcell edges over capacity, see $congestion"
}

save_stage
