# Stage start and end, shared by every stage script

set level $::env(LEVEL)
set stage $::env(STAGE)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

source flow/common/kit.tcl
source flow/$level/settings.tcl
set_thread_count $::env(THREADS)

# Timing corners of a session; a hand-off view loads exactly one
set corners {slow fast}
if { [info exists ::env(CORNERS)] && $::env(CORNERS) ne "" } {
  set corners $::env(CORNERS)
}

# Kit, SRAMs and hardened blocks (BLOCK_LEFS, BLOCK_LIBS_SLOW and the like, from the level's make file)
proc read_views {} {
  global kit corners

  read_lef $kit(tech_lef)
  read_lef $kit(cell_lef)
  foreach macro $::env(MACROS) {
    read_lef $::kit_dir/sg13g2_sram/lef/$macro.lef
  }
  foreach lef [block_views LEFS] {
    read_lef $lef
  }

  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $kit(cell_lib,$corner)
    foreach macro $::env(MACROS) {
      read_liberty -corner $corner $::kit_dir/sg13g2_sram/lib/${macro}_$kit(macro_corner,$corner).lib
    }
    foreach lib [block_views LIBS_[string toupper $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

# A hardened block's view that is named but missing stops the stage
proc block_views { kind } {
  set files {}
  if { [info exists ::env(BLOCK_$kind)] } {
    set files $::env(BLOCK_$kind)
  }
  foreach file $files {
    if { ![file exists $file] } {
      error "block view $file (BLOCK_$kind) is missing"
    }
  }
  return $files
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

  # Behind the tree the constraints count port budgets from the registers' mean clock arrival
  if { [stage_marked clock_tree_built] } {
    set ::clock_tree_built 1
  }
  read_constraints
  if { [stage_marked clock_tree_built] } {
    set_propagated_clock [all_clocks]
  }
  run_hook
}

# Supply pins of every cell, new ones too, on the grid's nets
proc connect_supplies {} {
  global kit grid

  foreach pin $kit(power_pins) {
    add_global_connection -net $grid(power_net) -pin_pattern "^[string map {! \\!} $pin]$" -power
  }
  foreach pin $kit(ground_pins) {
    add_global_connection -net $grid(ground_net) -pin_pattern "^[string map {! \\!} $pin]$" -ground
  }
  global_connect
}

# Marks of progress kept in the database: clock_tree_built, routed
proc mark_stage { name } {
  odb::dbBoolProperty_create [block] $name 1
}

proc stage_marked { name } {
  return [expr { [odb::dbBoolProperty_find [block] $name] ne "NULL" }]
}

# Wire parasitics: estimated from the placement, or extracted once routed
proc load_parasitics {} {
  global kit corners

  if { ![stage_marked routed] } {
    estimate_parasitics -placement
    return
  }

  # The kit's rules are nominal; the slow and fast corners take its capacitance spread
  set nominal $::report_dir/nominal.spef
  extract_parasitics -ext_model_file $kit(extraction_rules)
  write_spef $nominal
  foreach corner $corners {
    set spef $::report_dir/$corner.spef
    scale_spef $nominal $spef $kit(capacitance_scale,$corner)
    read_spef -corner $corner $spef
  }
}

# Copy of a SPEF file with every capacitance scaled
proc scale_spef { input output factor } {
  set in [open $input r]
  set out [open $output w]
  set section ""
  while { [gets $in line] >= 0 } {
    if { [regexp {^(\*D_NET\s+\S+\s+)(\S+)\s*$} $line -> head total] } {
      set line "$head[format %.6g [expr { $total * $factor }]]"
    } elseif { [regexp {^\*([A-Z_]+)} $line -> name] } {
      set section $name
    } elseif { $section eq "CAP" && [regexp {^(\d+\s.*\s)(\S+)\s*$} $line -> head value] } {
      set line "$head[format %.6g [expr { $value * $factor }]]"
    }
    puts $out $line
  }
  close $in
  close $out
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
