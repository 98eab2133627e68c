# Power of every instance of a routed level under a gate-level activity, and of each register again
# with its data pins still

source flow/common/stage.tcl

# Views. The SRAMs' and blocks' clock-to-output arcs are read as combinational arcs, as the sign-off's
# power check reads them: behind a clock edge OpenSTA derives an output's activity from the cell,
# which has no function for it, and drops the annotation on every pin of that net.
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach macro $::env(MACROS) {
  read_lef $kit_dir/sg13g2_sram/lef/$macro.lef
}
foreach lef [block_views LEFS] {
  read_lef $lef
}
define_corners typ
read_liberty -corner typ $::env(BREAKDOWN_CELL_LIB)
set view_dir [file dirname $::env(BREAKDOWN_TSV)]
set libs [lmap macro $::env(MACROS) { string cat $kit_dir/sg13g2_sram/lib/${macro}_$kit(macro_corner,typ).lib }]
foreach lib [concat $libs [block_views LIBS_TYP]] {
  set channel [open $lib r]
  set text [read $channel]
  close $channel
  regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational;} text
  set copy $view_dir/[file tail $lib]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  read_liberty -corner typ $copy
}

# The layout's DEF names the kept synchronizers' cells with an unescaped '/' (u_reset_sync/meta),
# which OpenSTA cannot find again when it reads their wires from the SPEF. The netlist of the same
# layout gives them as escaped flat names, which it finds; breakdown.py checks the netlist against
# the DEF.
read_verilog $::env(BREAKDOWN_NETLIST)
link_design $::env(TOP)
read_constraints
set_propagated_clock [all_clocks]
read_spef -corner typ $::env(BREAKDOWN_SPEF)

# Through their combinational arcs the SRAMs and blocks would pass the clock on to their outputs,
# so they stay out of the timing graph until the clock nets are known
set macro_cells {}
foreach inst [get_cells *] {
  if { [[[sta::sta_to_db_inst $inst] getMaster] isBlock] } {
    lappend macro_cells $inst
  }
}
if { [llength $macro_cells] } {
  set_disable_timing $macro_cells
}

# Activity lines: set "::so::activity(PIN)" {density_per_second duty}, '.' as hierarchy divider. The
# file ends in a loop that applies them, which is replaced by the loops below.
set activity_file $::env(BREAKDOWN_ACTIVITY)
set channel [open $activity_file r]
set number 0
set closed 0
while { [gets $channel line] >= 0 } {
  incr number
  if { $closed } {
    continue
  }
  if { [regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> quoted density duty]
       && [string is double -strict $density] && $density >= 0
       && [string is double -strict $duty] && $duty >= 0 && $duty <= 1 } {
    # Names are quoted as Tcl words, brackets and dollars escaped
    set name [subst -nocommands -novariables $quoted]
    if { [info exists activity($name)] } {
      error "second activity for $name at $activity_file:$number"
    }
    set activity($name) [list $density $duty]
  } elseif { [string match "foreach *" $line] } {
    set closed 1
  } elseif { [string trim $line] ne "" } {
    error "unparsed line $activity_file:$number: $line"
  }
}
close $channel
if { !$closed || [array size activity] == 0 } {
  error "no activity lines or no closing loop in $activity_file"
}

proc activity_name { object } {
  return [string map {\\ {} / .} [get_full_name $object]]
}

# Input ports get their activity once the clocks are gone, since a clock port takes none
set input_ports {}
foreach port [get_ports *] {
  set name [activity_name $port]
  set in_layout($name) 1
  if { [info exists activity($name)] && [get_property $port direction] eq "input" } {
    lappend input_ports $port
  }
}

# set_power_activity takes densities per time unit of the commands
set per_unit [sta::time_ui_sta 1.0]

# Every connected signal pin of a leaf cell needs its activity, and every cell its Liberty view
set instances [get_cells *]
if { [llength $instances] == 0 } {
  error "no instances in $::env(BREAKDOWN_NETLIST)"
}
set missing {}
set annotated {}
set open_outputs 0
foreach inst $instances {
  if { [$inst liberty_cell] eq "NULL" } {
    error "no Liberty for [get_full_name $inst] ([get_property $inst ref_name])"
  }
  foreach pin [get_pins -of_objects $inst] {
    set name [activity_name $pin]
    set in_layout($name) 1
    if { [$pin is_pwr_gnd] } {
      continue
    }
    if { [$pin net] eq "NULL" } {
      if { [get_property $pin direction] eq "output" } {
        incr open_outputs
      }
      continue
    }
    if { ![info exists activity($name)] } {
      lappend missing $name
      continue
    }
    lassign $activity($name) density duty
    set_power_activity -pins $pin -density [expr { $density * $per_unit }] -duty $duty
    lappend annotated $pin
  }
}
if { [llength $missing] } {
  error "pins without activity in $activity_file: [llength $missing], first [lrange $missing 0 4]"
}
set strangers {}
foreach name [array names activity] {
  if { ![info exists in_layout($name)] } {
    lappend strangers $name
  }
}
if { [llength $strangers] } {
  error "pins or ports of $activity_file that the layout lacks: [llength $strangers], first [lrange $strangers 0 4]"
}

# Every driver on a net needs extracted wires; only open outputs (unused spare cells) have none
with_output_to_variable annotation { report_parasitic_annotation }
if { ![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially} $annotation -> unannotated partial]
     || $unannotated != $open_outputs || $partial != 0 } {
  error "drivers without wires in $::env(BREAKDOWN_SPEF): [string trim $annotation], open outputs $open_outputs"
}
puts "activity on [llength $annotated] pins of [llength $instances] instances"

# Clock period at each register clock pin
foreach clock [all_clocks] {
  set period [expr { [get_property $clock period] * $per_unit }]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set clock_period([activity_name $pin]) $period
  }
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set is_clock_pin([activity_name $pin]) 1
}
foreach inst [all_registers -edge_triggered -cells] {
  set is_register([get_full_name $inst]) 1
}

# Kinds: SRAMs and blocks, registers, cells that drive a clock net (tree buffers and inverters, and
# gates such as the clock gates), cells without outputs (fill, decap, antenna diodes), combinational
# logic
set rows {}
foreach inst $instances {
  set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
  set kind combinational
  if { [[[sta::sta_to_db_inst $inst] getMaster] isBlock] } {
    set kind macro
  } elseif { [info exists is_register([get_full_name $inst])] } {
    set kind register
  } elseif { [llength $outputs] == 0 } {
    set kind physical
  } else {
    foreach pin $outputs {
      if { [sta::is_clock $pin] } {
        set kind clock
      }
    }
    set cell [$inst liberty_cell]
    if { $kind eq "clock" && ![$cell is_buffer] && ![$cell is_inverter] } {
      set kind clock_gate
    }
  }
  set ports [lsort -unique [lmap pin $outputs { regsub {\[\d+\]$} [get_property $pin lib_pin_name] {} }]]
  lappend rows [list $inst $kind [expr { [llength $ports] ? [join $ports ,] : "-" }]]
}

# The sign-off's power check defines no clock, so that every clock net keeps its annotation too
if { [llength $macro_cells] } {
  unset_disable_timing $macro_cells
}
delete_clock [all_clocks]
foreach port $input_ports {
  lassign $activity([activity_name $port]) density duty
  set_power_activity -input_ports $port -density [expr { $density * $per_unit }] -duty $duty
}

# Every annotated pin must keep its activity, not take one that the tool derives
set lost {}
foreach pin [concat $input_ports $annotated] {
  if { [lindex [get_property $pin activity] 2] ne "user" } {
    lappend lost [activity_name $pin]
  }
}
if { [llength $lost] } {
  error "pins that lost their activity: [llength $lost], first [lrange $lost 0 4]"
}

set scene [sta::cmd_scene]
foreach row $rows {
  set inst [lindex $row 0]
  set power($inst) [lrange [sta::instance_power $inst $scene] 0 2]
}

# Registers again with every pin but the clock still: what is left is the clock pin's internal power
# and leakage. Each pin keeps its duty, so that the state-dependent tables see the same states (a
# reset pin at duty 0 would hold the register in reset).
foreach row $rows {
  lassign $row inst kind
  if { $kind ne "register" } {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    set name [activity_name $pin]
    if { [$pin is_pwr_gnd] || [$pin net] eq "NULL" || [info exists is_clock_pin($name)] } {
      continue
    }
    set_power_activity -pins $pin -density 0 -duty [lindex $activity($name) 1]
  }
}

# Q toggles per cycle of the register's clock, and whether the clock pin toggles every cycle
proc register_rates { inst } {
  global activity clock_period is_clock_pin

  set period 0.0
  set clock_density 0.0
  set q_density 0.0
  foreach pin [get_pins -of_objects $inst] {
    set name [activity_name $pin]
    if { ![info exists activity($name)] } {
      continue
    }
    set density [lindex $activity($name) 0]
    if { [info exists clock_period($name)] } {
      set period $clock_period($name)
      set clock_density $density
    } elseif { ![info exists is_clock_pin($name)] && [get_property $pin direction] eq "output" } {
      set q_density [expr { max($q_density, $density) }]
    }
  }
  if { $period == 0.0 } {
    return {- no}
  }
  # Two edges a cycle, within 1%
  set every_cycle [expr { $clock_density * $period >= 1.98 ? "yes" : "no" }]
  return [list [format %.6g [expr { $q_density * $period }]] $every_cycle]
}

set table [open $::env(BREAKDOWN_TSV) w]
puts $table [join {instance cell kind outputs internal_w switching_w leakage_w clock_pin_w q_toggles_per_cycle clock_every_cycle} \t]
foreach row $rows {
  lassign $row inst kind ports
  set clock_pin -
  set rates {- -}
  if { $kind eq "register" } {
    lassign [sta::instance_power $inst $scene] internal switching
    set clock_pin [expr { $internal + $switching }]
    set rates [register_rates $inst]
  }
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] $kind $ports \
    {*}$power($inst) $clock_pin {*}$rates] \t]
}
close $table
puts "wrote $::env(BREAKDOWN_TSV)"
