# The top's timing view of a corner: its arcs, and interface paths through it against the flat design

source checks/flat_design.tcl

need_env view-timing {CHECK_SIDE CHECK_CORNER CHECK_VIEW_PORTS CHECK_VIEW_TOLERANCE CHECK_FIGURES}
set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set item "view-timing $corner"
if { $side ni {model flat} } {
  stop $item "CHECK_SIDE is $side, not model or flat"
}
if { ![dict exists $corner_views $corner] } {
  stop $item "unknown corner $corner"
}
file delete $::env(CHECK_FIGURES)

# Operating point of each corner, as the kit's cell libraries give it
set corner_points {
  slow {1.08 125}
  typ {1.20 25}
  fast {1.32 -40}
}

# Ports that the view must time, by the clock of their budget. A bus name stands for every bit.
set timed_inputs {
  smp_clk {smp_data dump_tready}
  apb_pclk {apb_psel apb_pwrite apb_paddr[15:2] apb_pwdata}
}
set timed_outputs {
  smp_clk {dump_tdata dump_tvalid dump_tlast}
  apb_pclk {apb_prdata apb_pready apb_pslverr}
}
set clock_ports {smp_clk apb_pclk}

# Inputs that nothing reads (the interface description ignores apb_penable and the byte offset) or
# that case analysis holds in functional mode must carry no arcs
set untimed_inputs {apb_penable apb_paddr[1:0] scan_en scan_mode}

# Ports of the top's netlist as {direction name bits}
proc netlist_ports { netlist } {
  set channel [open $netlist r]
  set inside 0
  set ports {}
  while { [gets $channel line] >= 0 } {
    if { !$inside } {
      set inside [regexp {^\s*module\s+fantail_olc\s*\(} $line]
      continue
    }
    if { [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;} $line -> direction high low name] } {
      if { $high eq "" } {
        lappend ports [list $direction $name $name]
      } else {
        set bits {}
        for { set bit $high } { $bit >= min($high, $low) && $bit <= max($high, $low) } { incr bit [expr { $high > $low ? -1 : 1 }] } {
          lappend bits "$name\[$bit\]"
        }
        lappend ports [list $direction $name $bits]
      }
    } elseif { [regexp {^\s*(wire|endmodule)\M} $line] } {
      break
    }
  }
  close $channel
  if { [llength $ports] == 0 } {
    stop $::item "no ports of module fantail_olc in $netlist"
  }
  return $ports
}

# Wrapper with the top's ports around one instance of the view's cell
proc write_wrapper { ports wrapper } {
  set names {}
  set lines {}
  set connections {}
  foreach port $ports {
    lassign $port direction name bits
    lappend names $name
    if { $bits eq $name } {
      lappend lines "  $direction $name;"
    } else {
      regexp {\[(\d+)\]$} [lindex $bits 0] -> high
      regexp {\[(\d+)\]$} [lindex $bits end] -> low
      lappend lines "  $direction \[$high:$low\] $name;"
    }
    lappend connections "    .$name\($name\)"
  }
  set channel [open $wrapper w]
  puts $channel "module fantail_olc_view ([join $names {, }]);"
  puts $channel [join $lines "\n"]
  puts $channel "  fantail_olc u_bank (\n[join $connections ",\n"]\n  );"
  puts $channel "endmodule"
  close $channel
}

# The view's header and its pins as {direction arcs}, each arc {timing_type related_pin}
proc read_view { file } {
  set channel [open $file r]
  set groups {}
  set header {}
  set pins {}
  set number 0
  while { [gets $channel line] >= 0 } {
    incr number
    set text [string trim [regsub -all {/\*.*?\*/} $line {}]]
    if { [regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $text -> group name] } {
      lappend groups [list $group $name]
      if { $group eq "pin" } {
        set pin $name
        dict set pins $pin direction ""
        dict set pins $pin arcs {}
      } elseif { $group eq "timing" } {
        set arc [dict create timing_type combinational related_pin ""]
      }
      continue
    }
    if { $text eq "\}" } {
      if { [llength $groups] == 0 } {
        stop $::item "unbalanced brace at line $number of $file"
      }
      lassign [lindex $groups end] group
      if { $group eq "timing" } {
        set arcs [dict get $pins $pin arcs]
        lappend arcs [list [dict get $arc timing_type] [dict get $arc related_pin]]
        dict set pins $pin arcs $arcs
      }
      set groups [lrange $groups 0 end-1]
      continue
    }
    if { [string first "\{" $text] >= 0 || [string first "\}" $text] >= 0 } {
      stop $::item "unparsed line $number of $file: $text"
    }
    set inner [lindex $groups end 0]
    if { ![regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;$} $text -> key value] } {
      continue
    }
    if { [llength $groups] == 1 && $key in {nom_voltage nom_temperature} } {
      dict set header $key $value
    } elseif { $inner eq "pin" && $key eq "direction" } {
      dict set pins $pin direction $value
    } elseif { $inner eq "timing" && $key in {timing_type related_pin} } {
      dict set arc $key $value
    }
  }
  close $channel
  if { [llength $groups] != 0 } {
    stop $::item "$file ends inside [lindex $groups end 0]"
  }
  if { [dict size $pins] == 0 } {
    stop $::item "no pins in $file"
  }
  return [list $header $pins]
}

# Arc types of a pin against one related pin, none for a clock tree path
proc arc_types { pins pin related } {
  set types {}
  foreach arc [dict get $pins $pin arcs] {
    lassign $arc type from
    if { $from eq $related } {
      lappend types $type
    }
  }
  return [lsort -unique $types]
}

proc check_view { view ports } {
  global item corner corner_points timed_inputs timed_outputs clock_ports untimed_inputs

  lassign [read_view $view] header pins
  set failures_before $::failures

  # Operating point
  lassign [dict get $corner_points $corner] voltage temperature
  foreach {key expected} [list nom_voltage $voltage nom_temperature $temperature] {
    if { ![dict exists $header $key] } {
      fail "$item view corner" "no $key in $view"
    } elseif { ![string is double -strict [dict get $header $key]] || abs([dict get $header $key] - $expected) > 1e-3 } {
      fail "$item view corner" "$key [dict get $header $key] in $view, not $expected"
    }
  }

  # Every port of the netlist a pin of the view, with the same direction
  set bits {}
  foreach port $ports {
    lassign $port direction name names
    foreach bit $names {
      dict set bits $bit $direction
      if { ![dict exists $pins $bit] } {
        fail "$item view pins" "no pin $bit in $view"
      } elseif { [dict get $pins $bit direction] ne $direction } {
        fail "$item view pins" "$bit is [dict get $pins $bit direction] in $view, $direction in the netlist"
      }
    }
  }
  foreach pin [dict keys $pins] {
    if { ![dict exists $bits $pin] } {
      fail "$item view pins" "$pin of $view is no port of the netlist"
    }
  }

  # Setup and hold on the inputs, clock-to-output on the outputs, insertion on the clock pins
  set found {}
  set claimed {}
  foreach {clock patterns} $timed_inputs {
    foreach pin [dict keys $bits] {
      if { ![dict exists $pins $pin] || ![match_any $patterns $pin] } {
        continue
      }
      dict set claimed $pin $clock
      set types [arc_types $pins $pin $clock]
      if { "setup_rising" ni $types || "hold_rising" ni $types } {
        fail "$item view arcs $pin" "setup and hold against $clock wanted, found [describe_arcs $pins $pin]"
        continue
      }
      dict incr found "inputs $clock"
    }
  }
  foreach {clock patterns} $timed_outputs {
    foreach pin [dict keys $bits] {
      if { ![dict exists $pins $pin] || ![match_any $patterns $pin] } {
        continue
      }
      dict set claimed $pin $clock
      if { "rising_edge" ni [arc_types $pins $pin $clock] } {
        fail "$item view arcs $pin" "clock-to-output from $clock wanted, found [describe_arcs $pins $pin]"
        continue
      }
      dict incr found "outputs $clock"
    }
  }
  foreach clock $clock_ports {
    if { ![dict exists $pins $clock] } {
      continue
    }
    dict set claimed $clock $clock
    set types [arc_types $pins $clock ""]
    if { "min_clock_tree_path" ni $types || "max_clock_tree_path" ni $types } {
      fail "$item view arcs $clock" "clock tree paths wanted, found [describe_arcs $pins $clock]"
      continue
    }
    dict incr found "clock pins"
  }

  foreach pin [dict keys $bits] {
    if { [dict exists $pins $pin] && [match_any $untimed_inputs $pin] } {
      dict set claimed $pin ""
      if { [llength [dict get $pins $pin arcs]] > 0 } {
        fail "$item view arcs $pin" "no arcs wanted, found [describe_arcs $pins $pin]"
        continue
      }
      dict incr found "untimed inputs"
    }
  }

  # No arc of a timed port from another clock, nor through from an input
  dict for {pin clock} $claimed {
    if { $clock eq "" } {
      continue
    }
    foreach arc [dict get $pins $pin arcs] {
      lassign $arc type from
      if { $from ne $clock && !($from eq "" && $type in {min_clock_tree_path max_clock_tree_path}) } {
        fail "$item view arcs $pin" "$type arc from '$from', not $clock"
      }
    }
  }

  # Arc counts, and what the other ports carry
  set counts {}
  dict for {pin data} $pins {
    foreach arc [dict get $data arcs] {
      dict incr counts [lindex $arc 0]
    }
  }
  set others {}
  foreach pin [lsort -dictionary [dict keys $bits]] {
    if { ![dict exists $claimed $pin] && [dict exists $pins $pin] } {
      set kinds [describe_arcs $pins $pin]
      dict lappend others $kinds [regsub {\[\d+\]$} $pin {[*]}]
    }
  }
  set summary {}
  foreach key {{inputs smp_clk} {inputs apb_pclk} {outputs smp_clk} {outputs apb_pclk} {clock pins} {untimed inputs}} {
    lappend summary "[expr { [dict exists $found $key] ? [dict get $found $key] : 0 }] $key"
  }
  set arc_summary [lmap {type count} [lsort -stride 2 -index 0 $counts] { string cat "$type $count" }]
  set text "[join $summary {, }] as wanted ([dict size $pins] pins; arcs: [join $arc_summary {, }])"
  if { $::failures == $failures_before } {
    pass "$item view arcs" $text
  } else {
    puts "      $text"
  }
  dict for {kinds names} $others {
    puts "      other ports with $kinds: [join [lsort -unique $names] { }]"
  }
}

# A port bit against names such as dump_tready, smp_data or apb_paddr[15:2]
proc match_any { patterns name } {
  regexp {^(\w+)(?:\[(\d+)\])?$} $name -> base bit
  foreach pattern $patterns {
    if { $pattern eq $base } {
      return 1
    }
    if { $bit ne "" && [regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> bus high low] && $bus eq $base
         && $bit <= max($high, $low) && $bit >= min($high, $low) } {
      return 1
    }
  }
  return 0
}

proc describe_arcs { pins pin } {
  set kinds [lsort -unique [lmap arc [dict get $pins $pin arcs] { string cat "[lindex $arc 0] from [lindex $arc 1]" }]]
  if { [llength $kinds] == 0 } {
    return "no arcs"
  }
  return [join $kinds {, }]
}

# The model side: the view's arcs, then the view in a wrapper with kit cells for the constraints' drivers
if { $side eq "model" } {
  need_env $item {PDK_ROOT CHECK_VIEW CHECK_TOP_NETLIST}
  need_file $item $::env(CHECK_VIEW)
  need_file $item $::env(CHECK_TOP_NETLIST)
  set ports [netlist_ports $::env(CHECK_TOP_NETLIST)]
  check_view $::env(CHECK_VIEW) $ports

  set wrapper [file rootname $::env(CHECK_FIGURES)]_wrapper.v
  file mkdir [file dirname $wrapper]
  write_wrapper $ports $wrapper
  define_corners $corner
  set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_liberty -corner $corner $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_[lindex [dict get $corner_views $corner] 0].lib
  read_liberty -corner $corner $::env(CHECK_VIEW)
  read_verilog $wrapper
  link_design fantail_olc_view
} else {
  need_env $item {CHECK_MODEL_FIGURES}
  need_file $item $::env(CHECK_MODEL_FIGURES)
  load_flat $item $corner
}

# Functional constraints with the port budgets counted from the clock at the pin, since the view has
# no registers to take a mean arrival from. The flat design then needs its clocks propagated by hand.
set sdc [mode_sdc $item func]
need_file $item $sdc
set ::clock_tree_built 0
read_sdc $sdc
need_period $item
set_propagated_clock [all_clocks]

# The view's arcs are written underated, and a setup or hold arc of the view holds data and clock
# delays in one figure that no derate splits again. Both sides are therefore timed without derates.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Worst slack through a port, setup or hold
proc port_slack { port delay } {
  if { [get_property $port direction] eq "input" } {
    set ends [find_timing_paths -from $port -path_delay $delay -scene $::corner -group_path_count 1 -sort_by_slack]
  } else {
    set ends [find_timing_paths -to $port -path_delay $delay -scene $::corner -group_path_count 1 -sort_by_slack]
  }
  if { [llength $ends] == 0 } {
    return {}
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  if { ![string is double -strict $slack] } {
    return {}
  }
  return [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

set figures {}
foreach name $::env(CHECK_VIEW_PORTS) {
  set port [get_ports -quiet $name]
  if { [llength $port] != 1 } {
    stop $item "no port $name"
  }
  foreach {check delay} {setup max hold min} {
    set found [port_slack $port $delay]
    if { [llength $found] == 0 } {
      fail "$item $name $check" "cannot run: no constrained $side path through the port"
      continue
    }
    dict set figures $name $check $found
  }
}

set channel [open $::env(CHECK_FIGURES) w]
puts $channel $figures
close $channel
if { $side eq "model" } {
  exit [expr { $failures > 0 }]
}

# Model against flat, port by port
set channel [open $::env(CHECK_MODEL_FIGURES) r]
set model [read $channel]
close $channel
set tolerance $::env(CHECK_VIEW_TOLERANCE)
if { ![string is double -strict $tolerance] || $tolerance <= 0 } {
  stop $item "CHECK_VIEW_TOLERANCE is '$tolerance', not a time in ns"
}
foreach name $::env(CHECK_VIEW_PORTS) {
  foreach check {setup hold} {
    set check_item "$item $name $check"
    if { ![dict exists $model $name $check] || ![dict exists $figures $name $check] } {
      fail $check_item "cannot run: no figure of one side"
      continue
    }
    set model_slack [lindex [dict get $model $name $check] 0]
    lassign [dict get $figures $name $check] flat_slack flat_from flat_to
    set difference [expr { $model_slack - $flat_slack }]
    set text [format "slack from the clock pin, model %.3f ns, flat %.3f ns, difference %+.3f ns (tolerance %.3f)" \
      $model_slack $flat_slack $difference $tolerance]
    if { abs($difference) > $tolerance } {
      fail $check_item $text
    } else {
      pass $check_item $text
    }
    puts "      flat path $flat_from to $flat_to"
  }
}
exit [expr { $failures > 0 }]
