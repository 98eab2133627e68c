# Stage start and end, shared by every stage script

set level $::env(LEVEL)
set stage $::env(STAGE)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

source flow/common/kit.tcl
source flow/$level/settings.tcl
set_thread_count $::env(THREADS)

proc read_views {} {
  global kit

  read_lef $kit(tech_lef)
  read_lef $kit(cell_lef)
  foreach macro $::env(MACROS) {
    read_lef $::kit_dir/sg13g2_sram/lef/$macro.lef
  }

  define_corners slow fast
  foreach corner {slow fast} {
    read_liberty -corner $corner $kit(cell_lib,$corner)
    foreach macro $::env(MACROS) {
      read_liberty -corner $corner $::kit_dir/sg13g2_sram/lib/${macro}_$kit(macro_corner,$corner).lib
    }
  }
}

proc read_constraints {} {
  global kit

  read_sdc $::env(SDC)

  # On-chip variation
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05

  foreach {layer resistance capacitance} $kit(layer_rc) {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  foreach {via resistance} $kit(via_resistance) {
    set_layer_rc -via $via -resistance $resistance
  }
  set_wire_rc -signal -layers $::routing(signal_estimate_layers)
  set_wire_rc -clock -layers $::routing(clock_estimate_layers)
}

# Opens the previous checkpoint, or the netlist for the first stage
proc open_stage {} {
  read_views
  set input $::env(STAGE_INPUT)
  if { [file extension $input] eq ".v" } {
    read_verilog $input
    link_design $::env(TOP)
  } else {
    read_db $input
  }
  read_constraints
  run_hook
}

# Tool-specific additions, kept beside the tool's other files
proc run_hook {} {
  set hook $::env(HOOK_DIR)/$::stage.tcl
  if { [file exists $hook] } {
    source $hook
  }
}

proc save_stage {} {
  write_db $::env(STAGE_OUTPUT)
}

# Signal layers and their share kept free, which placement reads too
proc set_routing {} {
  set_routing_layers -signal $::routing(signal_layers)
  foreach {layer adjustment} $::routing(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

proc block {} {
  return [ord::get_db_block]
}

proc microns { value } {
  return [expr { double($value) / [[block] getDbUnitsPerMicron] }]
}

proc dbu { value } {
  return [expr { round($value * [[block] getDbUnitsPerMicron]) }]
}

# Report lines as name and value
proc write_figures { file figures } {
  set channel [open $file w]
  foreach {name value} $figures {
    puts $channel [format "%-28s %s" $name $value]
  }
  close $channel
}
