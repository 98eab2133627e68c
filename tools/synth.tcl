# Synthesis of one level, inputs from the environment

set_thread_count $::env(THREADS)

# Libraries, slow corner
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef -tech $::env(TECH_LEF)

# Keep the netlist close to the source for the equivalence and register checks;
# synchronizers stay modules, so that the scan stitch can find them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy {*}$::env(SYNTH_KEEP_MODULES)
set_tie_cells -high $::env(SYNTH_TIE_HIGH) -low $::env(SYNTH_TIE_LOW) -per_port

# Sources
set rtl_options [list -top $::env(TOP) -ignore_assertions]
foreach dir $::env(RTL_INCLUDES) {
  lappend rtl_options -include $dir
}
foreach parameter $::env(RTL_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)
link_design $::env(TOP)

# Constraints, which source the sign-off command's SDC procedures from their folder
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC)

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Inner stages beside the netlist, which guide the equivalence proof
set netlist $::env(SYNTH_NETLIST)
file delete -force [file rootname $netlist].stages
synthesize -effort $::env(SYNTH_EFFORT) -stages [file rootname $netlist].stages
report_results

write_netlist $netlist
write_register_record [file rootname $netlist].registers.tsv
report_cell_usage > [file rootname $netlist].cells.rpt

# Short report
set cell_count 0
set cell_area 0.0
set flop_count 0
set macro_count 0
set macro_area 0.0
foreach cell [get_cells -hierarchical *] {
  set area [get_property $cell area]
  if { [get_property $cell is_macro] } {
    incr macro_count
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  incr cell_count
  set cell_area [expr { $cell_area + $area }]
  if { [string match $::env(REGISTER_CELLS) [get_property $cell ref_name]] } {
    incr flop_count
  }
}
set report [open $::env(SYNTH_REPORT) w]
puts $report [format "%-16s %s" top $::env(TOP)]
puts $report [format "%-16s %d" cells $cell_count]
puts $report [format "%-16s %.1f" cell_area_um2 $cell_area]
puts $report [format "%-16s %d" flops $flop_count]
puts $report [format "%-16s %d" macros $macro_count]
puts $report [format "%-16s %.1f" macro_area_um2 $macro_area]
puts $report [format "%-16s %.3f" worst_slack_ns [worst_slack -max]]
close $report

