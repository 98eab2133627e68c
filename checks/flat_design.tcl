# Flat view of the top with its partitions' own netlists and parasitics, for one or more corners

set failures 0

proc fail { item text } {
  incr ::failures
  puts "FAIL  $item: $text"
}

proc pass { item text } {
  puts "PASS  $item: $text"
}

proc stop { item text } {
  fail $item "cannot run: $text"
  exit 1
}

proc need_file { item path } {
  if { ![file isfile $path] } {
    stop $item "no file $path"
  }
}

proc need_env { item names } {
  foreach name $names {
    if { ![info exists ::env($name)] || $::env($name) eq "" } {
      stop $item "$name is not set"
    }
  }
}

# Kit corner names of cells and SRAMs
set corner_views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

# CHECK_TOP_SPEF and CHECK_PARTITION_SPEF are lists of corner and file
proc load_flat { item corners } {
  need_env $item {PDK_ROOT CHECK_TOP_NETLIST CHECK_PARTITION_NETLIST CHECK_TOP_SPEF CHECK_PARTITION_SPEF CHECK_PARTITIONS}
  set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set top_spef $::env(CHECK_TOP_SPEF)
  set partition_spef $::env(CHECK_PARTITION_SPEF)
  foreach corner $corners {
    if { ![dict exists $::corner_views $corner] } {
      stop $item "unknown corner $corner"
    }
    foreach files [list $top_spef $partition_spef] {
      if { ![dict exists $files $corner] } {
        stop $item "no parasitics named for corner $corner in '$files'"
      }
      need_file $item [dict get $files $corner]
    }
  }
  need_file $item $::env(CHECK_TOP_NETLIST)
  need_file $item $::env(CHECK_PARTITION_NETLIST)

  define_corners {*}$corners
  foreach corner $corners {
    lassign [dict get $::corner_views $corner] cells macros
    read_liberty -corner $corner $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
    foreach sram $::srams {
      read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/${sram}_$macros.lib
    }
  }
  read_verilog $::env(CHECK_PARTITION_NETLIST)
  read_verilog $::env(CHECK_TOP_NETLIST)
  link_design fantail_olc

  foreach corner $corners {
    read_spef -corner $corner [dict get $top_spef $corner]
    foreach partition $::env(CHECK_PARTITIONS) {
      read_spef -corner $corner -path $partition [dict get $partition_spef $corner]
    }
  }

  # Every driver annotated, across the partition boundaries too. An output pin on no net (a spare
  # cell's open output) has no wire to annotate: such pins are counted apart, by name.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if { ![regexp {Found (\d+) unannotated drivers} $annotation -> bare]
       || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
    stop $item "no annotation counts in: $annotation"
  }
  set open 0
  foreach line [split $annotation "\n"] {
    if { [regexp {^\s*(\S+/\S+)\s*$} $line -> name] } {
      set pin [get_pins -quiet $name]
      if { [llength $pin] == 1 && [llength [get_nets -quiet -of_objects $pin]] == 0 } {
        incr open
      }
    }
  }
  if { $bare - $open + $partial > 0 } {
    fail "$item parasitics" "[expr { $bare - $open }] drivers without parasitics, $partial only in part, besides $open open outputs"
  } elseif { $open > 0 } {
    pass "$item parasitics" "every driver on a net annotated ([join $corners {, }]); $open open outputs on no net"
  } else {
    pass "$item parasitics" "every driver annotated ([join $corners {, }])"
  }
}

# The top's constraints of a mode: constraints/fantail_olc_MODE.sdc, or the file that
# CHECK_MODE_SDCS (a list of mode and file) names for it
proc mode_sdc { item mode } {
  if { ![info exists ::env(CHECK_MODE_SDCS)] || $::env(CHECK_MODE_SDCS) eq "" } {
    return constraints/fantail_olc_$mode.sdc
  }
  if { [llength $::env(CHECK_MODE_SDCS)] % 2 != 0 || ![dict exists $::env(CHECK_MODE_SDCS) $mode] } {
    stop $item "no constraints named for mode $mode in '$::env(CHECK_MODE_SDCS)'"
  }
  return [dict get $::env(CHECK_MODE_SDCS) $mode]
}

# The functional smp_clk must have the limits' period (CHECK_SMP_PERIOD, ns), so that a level is
# never timed with another grade's constraints
proc need_period { item } {
  need_env $item CHECK_SMP_PERIOD
  set period $::env(CHECK_SMP_PERIOD)
  if { ![string is double -strict $period] || $period <= 0 } {
    stop $item "the limits give no smp_clk period: $period"
  }
  set clock [get_clocks -quiet smp_clk]
  if { [llength $clock] != 1 } {
    stop $item "the constraints define no clock smp_clk"
  }
  set defined [get_property $clock period]
  if { abs($defined - $period) > 1e-4 } {
    stop $item [format "the constraints give smp_clk a period of %.4f ns, the limits %.4f ns" $defined $period]
  }
}

# Constraints of the top in one mode (CHECK_SDC for another file), timed behind the built trees
proc read_mode { item mode } {
  set sdc [mode_sdc $item $mode]
  if { [info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne "" } {
    set sdc $::env(CHECK_SDC)
  }
  need_file $item $sdc
  set ::clock_tree_built 1
  read_sdc $sdc
  if { $mode eq "func" } {
    need_period $item
  }
  set_propagated_clock [all_clocks]

  # Sign-off derates, whatever the SDC sets
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05
}
