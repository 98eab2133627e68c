# SDF of a routed top at one corner, from its own netlist and extraction

source flow/common/kit.tcl

set build $::env(WINDOW_BUILD)
set partition $::env(WINDOW_PARTITION)
set corner $::env(WINDOW_CORNER)
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

foreach file [list $build/final.v $build/final.sdc $build/reports/$corner.spef \
                $partition/olc_partition.lef $partition/olc_partition_$corner.lib] {
  if { ![file exists $file] } {
    puts "WINDOW cannot run: $file is missing"
    exit 1
  }
}

# Views of the corner: cells, SRAMs, the partition's abstract and timing view
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach macro $macros {
  read_lef $kit_dir/sg13g2_sram/lef/$macro.lef
}
read_lef $partition/olc_partition.lef
read_liberty $kit(cell_lib,$corner)
foreach macro $macros {
  read_liberty $kit_dir/sg13g2_sram/lib/${macro}_$kit(macro_corner,$corner).lib
}
read_liberty $partition/olc_partition_$corner.lib

read_verilog $build/final.v
link_design fantail_olc

# The final SDC names the slow library in its driving cells; each corner takes its own
set library [file rootname [file tail $kit(cell_lib,$corner)]]
set channel [open $build/final.sdc r]
set text [string map [list sg13g2_stdcell_slow_1p08V_125C $library] [read $channel]]
close $channel
set sdc $::env(WINDOW_SDF).sdc
set channel [open $sdc w]
puts $channel $text
close $channel
read_sdc $sdc

# The bench runs smp_clk at the period that the layout was timed at
set clock [get_clocks -quiet smp_clk]
if { [llength $clock] != 1 } {
  puts "WINDOW cannot run: $build/final.sdc defines no clock smp_clk"
  exit 1
}
puts [format "WINDOW period smp_clk %.4f" [get_property $clock period]]

# The reset arcs of the flops carry the window, and OpenSTA leaves clear and preset arcs out
# unless told
set sta_preset_clear_arcs_enabled 1
read_spef $build/reports/$corner.spef

# Drivers without parasitics: only outputs that drive no net, those of unused spare cells and any
# that an ECO left open
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set open_outputs 0
foreach line [split $annotation \n] {
  if { [regexp {^\s+(\S+/\S+)$} $line -> pin] } {
    if { [get_nets -quiet -of_objects [get_pins $pin]] ni {"" NULL} } {
      puts "WINDOW cannot run: $pin drives a net without parasitics in $corner.spef"
      exit 1
    }
    incr open_outputs
  }
}
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> found] || $found != $open_outputs } {
  puts "WINDOW cannot run: unparsed parasitic annotation report"
  exit 1
}
puts "WINDOW unannotated open outputs $open_outputs"

write_sdf -digits 4 -no_timestamp -no_version $::env(WINDOW_SDF)

# Clock to output at the APB ports, the range against which the simulation's delays are held
foreach port {apb_pready apb_prdata[0]} {
  foreach delay {min max} {
    set path [lindex [find_timing_paths -to [get_ports $port] -path_delay $delay] 0]
    if { $path eq "" } {
      puts "WINDOW cannot run: no path to $port"
      exit 1
    }
    puts [format "WINDOW arrival %s %s %.4f" $port $delay [expr { [$path data_arrival_time] * 1e9 }]]
  }
}
