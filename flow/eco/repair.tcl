# Timing and design rules of the patched layout on extracted wires, and repair by sizing and
# buffering on the ECO's own cells and nets only: every other cell and net is held for the repair, and the released cells
# are locked in place while the new ones are legalized

source flow/common/stage.tcl
source flow/common/gate_items.tcl
source flow/eco/sites.tcl
open_stage

set_routing
foreach port $scan(control_ports) {
  unset_case_analysis [get_ports $port]
}
load_parasitics

set setup_before [worst_slack -corner slow -max]
set hold_before [worst_slack -corner fast -min]
report_checks -corner slow -path_delay max -group_path_count 5 -digits 3 > $report_dir/eco_timing_before.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 >> $report_dir/eco_timing_before.rpt

proc logic_cells {} {
  set count 0
  foreach inst [[block] getInsts] {
    if { ![[$inst getMaster] isFiller] } {
      incr count
    }
  }
  return $count
}

proc eco_cell { inst } {
  return [string match $::eco(cell_prefix)* [$inst getName]]
}

# ECO nets: every net on a copied cell's pins. Those are the nets that the change touches, the
# released registers' outputs that feed the copies too, which may need a buffer for their new loads.
set eco_nets {}
foreach inst [[block] getInsts] {
  if { ![eco_cell $inst] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set eco_nets [$net getName] 1
    }
  }
}

set inserted 0
set resized 0
set held_insts {}
set held_names [dict create]
foreach inst [[block] getInsts] {
  if { ![eco_cell $inst] && ![$inst isDoNotTouch] && ![[$inst getMaster] isFiller] } {
    $inst setDoNotTouch 1
    lappend held_insts $inst
    dict set held_names [$inst getName] 1
  }
}
set held_nets {}
foreach net [[block] getNets] {
  if { ![dict exists $eco_nets [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial] } {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set masters_before [dict create]
foreach inst [[block] getInsts] {
  if { ![[$inst getMaster] isFiller] } {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
}
set count_before [logic_cells]

global_route -start_incremental
repair_design
if { $setup_before < $eco(setup_margin) } {
  repair_timing -setup -setup_margin $eco(setup_margin) -skip_pin_swap
}
if { [worst_slack -corner fast -min] < 0 } {
  repair_timing -hold -hold_margin $eco(hold_margin)
}

# New and resized cells go to free sites next to where the repair put them
set moving {}
set targets [dict create]
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] isFiller] } {
    continue
  }
  if { ![dict exists $masters_before $name] } {
    incr inserted
  } elseif { [dict get $masters_before $name] ne [[$inst getMaster] getName] } {
    incr resized
  } else {
    continue
  }
  lappend moving $inst
  set box [$inst getBBox]
  dict set targets $name [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
place_near $moving $targets
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_repair_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1
filler_placement $route(fill_cells)
connect_supplies
check_placement -verbose

foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
load_parasitics

set setup [worst_slack -corner slow -max]
set hold [worst_slack -corner fast -min]
# Fanout of the ECO's nets, antenna diodes left out as in the Liberty limit's count
set fanout_violations 0
foreach net_name [dict keys $eco_nets] {
  set net [[block] findNet $net_name]
  if { $net eq "NULL" } {
    continue
  }
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $eco(antenna_cell) } {
      incr loads
    }
  }
  if { $loads > $eco(max_fanout) } {
    puts "fanout $loads on ECO net $net_name, over $eco(max_fanout)"
    incr fanout_violations
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_design_rules.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -digits 3 > $report_dir/eco_timing.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 >> $report_dir/eco_timing.rpt

set violations 0
if { [file exists $report_dir/eco_repair_drc.rpt] } {
  set channel [open $report_dir/eco_repair_drc.rpt r]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set routed [read_figures $report_dir/detail_route.txt]
write_figures $report_dir/detail_route.txt [list violations [expr { [dict get $routed violations] + $violations }]]
write_figures $report_dir/eco_repair.txt [list \
  setup_wns_before_ns [format %.3f $setup_before] \
  hold_wns_before_ns [format %.3f $hold_before] \
  cells_inserted $inserted \
  eco_cells_resized $resized \
  route_violations $violations \
  fanout_violations $fanout_violations \
  setup_wns_ns [format %.3f $setup] \
  hold_wns_ns [format %.3f $hold]]
if { $setup < 0 || $hold < 0 || $violations > 0 || $fanout_violations > 0 } {
  error "setup [format %.3f $setup] ns, hold [format %.3f $hold] ns, $violations routing violations, $fanout_violations fanout violations after the repair"
}

save_stage
