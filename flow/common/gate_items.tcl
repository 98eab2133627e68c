# Items of the final gate, shared by the flow's gate stage and its bad case

set ::gate_failures {}
set ::gate_passes 0

proc gate_fail { item text } {
  lappend ::gate_failures $item
  puts "FAIL  $item: $text"
}

proc gate_pass { item text } {
  incr ::gate_passes
  puts "PASS  $item: $text"
}

proc gate_verdict { file } {
  set channel [open $file w]
  puts $channel "passed $::gate_passes"
  puts $channel "failed [llength $::gate_failures] [lsort -unique $::gate_failures]"
  close $channel
  if { [llength $::gate_failures] } {
    error "final gate: [llength $::gate_failures] items fail: [lsort -unique $::gate_failures]"
  }
  puts "final gate: $::gate_passes items pass"
}

# Lines of the constraints that matched no object
proc gate_constraints { messages } {
  set unmatched [regexp -all -inline -line {^.*not found.*$} $messages]
  if { [llength $unmatched] } {
    gate_fail constraints "[llength $unmatched] constraint lines match nothing, such as [lindex $unmatched 0]"
  } else {
    gate_pass constraints "every object that the constraints name exists"
  }
}

proc gate_endpoints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [sta::redirect_string_end]
  set count 0
  if { [string match *unconstrained* $text] && ![regexp {(\d+) unconstrained endpoints?} $text -> count] } {
    gate_fail endpoints "cannot run: unparsed answer of check_setup: [string range $text 0 200]"
    return
  }
  set names [lmap name [lsearch -all -inline -regexp -not [split [string trim $text] "\n"] {unconstrained|^\s*\[|^Warning}] {
    string trim $name
  }]
  if { [llength $names] != $count } {
    gate_fail endpoints "cannot run: check_setup counts $count unconstrained endpoints and names [llength $names]"
    return
  }
  # An input port that no pin reads ends at itself: it is listed as unread, not as unconstrained
  set unread {}
  set endpoints {}
  foreach name $names {
    set port [get_ports -quiet $name]
    if { $port ne "" && [get_property $port direction] eq "input" && [unread_port $port] } {
      lappend unread $name
    } else {
      lappend endpoints $name
    }
  }
  set note [expr { [llength $unread] ? " ([llength $unread] input ports read by nothing: [join $unread {, }])" : "" }]
  if { [llength $endpoints] } {
    gate_fail endpoints "[llength $endpoints] unconstrained endpoints, such as [join [lrange $endpoints 0 4] {, }]$note"
  } else {
    gate_pass endpoints "no unconstrained endpoint$note"
  }
}

# True where the port's net reaches no instance pin
proc unread_port { port } {
  set bterm [[block] findBTerm [get_full_name $port]]
  if { $bterm eq "NULL" } {
    return 0
  }
  set net [$bterm getNet]
  return [expr { $net eq "NULL" || [llength [$net getITerms]] == 0 }]
}

# Macros placed, fixed, inside the core, on the manufacturing grid, in a legal orientation, apart
proc gate_macros {} {
  set grid [expr { round([[[ord::get_db] getTech] getManufacturingGrid]) }]
  set core [[block] getCoreArea]
  set macros {}
  set bad {}
  foreach inst [[block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if { [$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" } {
      lappend bad "$name is [$inst getPlacementStatus], not fixed"
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      lappend bad "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if { $x % $grid || $y % $grid } {
      lappend bad "$name lies off the manufacturing grid"
    }
    if { [$inst getOrient] ni {R0 MX MY R180} } {
      lappend bad "$name has orientation [$inst getOrient]"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if { [$first getName] >= [$second getName] } {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
        lappend bad "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if { [llength $macros] == 0 } {
    gate_fail macros "cannot run: no macro in the design"
  } elseif { [llength $bad] } {
    gate_fail macros "[llength $bad] faults, such as [lindex $bad 0]"
  } else {
    gate_pass macros "[llength $macros] macros fixed, inside the core, on the grid, legally oriented, apart"
  }
}

# Every supply pin on a supply net that has wires
proc gate_supplies {} {
  set open {}
  set pins 0
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type ne "POWER" && $type ne "GROUND" } {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne $type } {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set unwired {}
  foreach net [[block] getNets] {
    if { [$net getSigType] in {POWER GROUND} && [llength [$net getSWires]] == 0 } {
      lappend unwired [$net getName]
    }
  }
  if { $pins == 0 } {
    gate_fail supplies "cannot run: no supply pin found"
  } elseif { [llength $open] || [llength $unwired] } {
    gate_fail supplies "[llength $open] supply pins on no supply net (such as [lindex $open 0]), supply nets without wires: $unwired"
  } else {
    gate_pass supplies "$pins supply pins on wired supply nets"
  }
}

# Every signal net with two or more pins has wires
proc gate_routes {} {
  set unrouted {}
  set nets 0
  foreach net [[block] getNets] {
    if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      continue
    }
    incr nets
    if { [$net getWire] eq "NULL" } {
      lappend unrouted [$net getName]
    }
  }
  if { $nets == 0 } {
    gate_fail routes "cannot run: no signal net found"
  } elseif { [llength $unrouted] } {
    gate_fail routes "[llength $unrouted] signal nets without wires, such as [lindex $unrouted 0]"
  } else {
    gate_pass routes "$nets signal nets routed"
  }
}

# Worst setup and hold slack at each corner; negative slack stands only as a listed open item
proc gate_slack { level pending_file } {
  if { ![file exists $pending_file] } {
    gate_fail slack "cannot run: no pending list $pending_file"
    return
  }
  set listed 0
  set channel [open $pending_file r]
  while { [gets $channel line] >= 0 } {
    if { [lindex $line 0] eq "$level:slack" } {
      set listed 1
    }
  }
  close $channel
  foreach corner $::corners {
    foreach {kind delay} {setup max hold min} {
      set slack [worst_slack -corner $corner -$delay]
      if { $slack eq "" || ![string is double $slack] } {
        gate_fail slack "cannot run: no $kind slack at $corner"
      } elseif { $slack < 0 && !$listed } {
        gate_fail slack "$kind slack [format %.3f $slack] ns at $corner, and signoff/pending lists no $level:slack"
      } elseif { $slack < 0 } {
        gate_pass slack "$kind slack [format %.3f $slack] ns at $corner, listed open as $level:slack"
      } else {
        gate_pass slack "$kind slack [format %.3f $slack] ns at $corner"
      }
    }
  }
}

# Router violations: the detailed route's count, and the ECO's report where the ECO routed
proc gate_router { report_dir } {
  set figures [read_figures $report_dir/detail_route.txt]
  if { ![dict exists $figures violations] } {
    gate_fail router "cannot run: no violation count in $report_dir/detail_route.txt"
    return
  }
  set violations [dict get $figures violations]
  set eco [read_figures $report_dir/eco.txt]
  if { [dict exists $eco changed] && [dict get $eco changed] && [file exists $report_dir/eco_drc.rpt] } {
    set channel [open $report_dir/eco_drc.rpt r]
    incr violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  if { $violations } {
    gate_fail router "$violations routing violations after the detailed route and the ECO"
  } else {
    gate_pass router "no routing violation"
  }
}

proc read_figures { file } {
  set figures {}
  if { [file exists $file] } {
    set channel [open $file r]
    while { [gets $channel line] >= 0 } {
      if { [llength $line] == 2 } {
        dict set figures {*}$line
      }
    }
    close $channel
  }
  return $figures
}
