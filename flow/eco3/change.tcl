# Metal-only change on a released routed top, as ECO 2's (flow/eco3/change.tcl), with every object
# that the change touches found by query: the settings' nets (eco3(nets)) are resolved on the routed
# database before anything moves (a net by its logic function over named registers, from
# flow/eco3/query.py; the net on a named register's pin; a leaf of a reset tree with free loads nearest
# a register; the input of a cell that comes from a port), the gate list (eco3(gates)) is mapped onto
# free spare cells of the named groups (the free spare of its kind nearest the cells on its nets),
# spare pins move from the tie nets to the change's nets, released pins move to their new nets
# (eco3(reconnect)), and only the touched nets are routed again, but for a net that only lost pins
# and is wired on a held layer: it keeps its wiring less the branches to the lost pins (flow/eco3/trim.py). No cell is added, moved, resized or
# removed. The router moves neighbours to make way; every neighbour goes back to its wiring from
# before but those that then break a rule beside the new wires, as in the spare stage.
#
# Writes the stage's database (through flow/spares/check_def.tcl, in a session of its own), the
# resolved nets (eco3_resolved.tsv), the spares used (eco3_spares.tsv), the touched nets
# (eco3_nets.txt), the outputs left open (eco3_open_outputs.txt) and the scan chains (scan_chains.txt,
# the base's with any new register added).

source flow/common/stage.tcl
source flow/spares/common.tcl
open_stage

set_routing
lassign [split $spare(tie_layers) -] tie_low tie_high
lassign [split $eco3(route_layers) -] route_low route_high
lassign [split $routing(signal_layers) -] signal_low signal_high
set tech [[ord::get_db] getTech]
set lowest $signal_low
foreach layer [list $tie_low $route_low] {
  if { [[$tech findLayer $layer] getRoutingLevel] < [[$tech findLayer $lowest] getRoutingLevel] } {
    set lowest $layer
  }
}
set_routing_layers -signal $lowest-$signal_high
global_route -start_incremental

# A net by its name in the settings (brackets escaped or not), or NULL
proc net_named { name } {
  set net [[block] findNet $name]
  if { $net eq "NULL" } {
    set net [[block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc inst_named { name } {
  set inst [[block] findInst $name]
  if { $inst eq "NULL" } {
    set inst [[block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if { $inst eq "NULL" } {
    error "no instance $name"
  }
  return $inst
}

proc is_tie_net { net } {
  global spare
  return [regexp "^$spare(prefix)g\\d+_tie_\\d+_lo\$" [$net getName]]
}

# A spare is free while every input is on one of its group's tie nets and its outputs are open
proc spare_free { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] } {
      if { $net ne "NULL" } {
        return 0
      }
    } elseif { $net eq "NULL" || ![is_tie_net $net] } {
      return 0
    }
  }
  return 1
}

# Cells that a gate's nets already reach, and spares already chosen on them: the query's anchor
proc anchor_of { pins chosen } {
  global eco3
  set xs {}
  set ys {}
  foreach { pin name } $pins {
    set net [net_named $name]
    if { $net ne "NULL" } {
      foreach iterm [$net getITerms] {
        lassign [spare_centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    foreach { inst_name pin_name net_name } $eco3(reconnect) {
      if { $net_name eq $name } {
        lassign [spare_centre [inst_named $inst_name]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    dict for { gate entry } $chosen {
      lassign $entry inst gate_pins
      if { [lsearch -exact [dict values $gate_pins] $name] >= 0 } {
        lassign [spare_centre $inst] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if { [llength $xs] == 0 } {
    return {}
  }
  return [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
}

# The query: the free spare of the kind in the settings' groups nearest the anchor, ties broken by name
proc query_spare { gate kind anchor used } {
  global eco3 spare
  set best {}
  set groups $eco3(groups)
  if { [dict exists $eco3(gate_groups) $gate] } {
    set groups [dict get $eco3(gate_groups) $gate]
  }
  foreach group $groups {
    foreach inst [[block] getInsts] {
      set name [$inst getName]
      if { ![string match "${group}_${kind}_*" $name] || [regexp {_tie_} $name] } {
        continue
      }
      if { [dict exists $used $name] || ![spare_free $inst] } {
        continue
      }
      # Every group keeps a free spare of each kind, so that the spares left reach as far as before
      set others 0
      foreach other [[block] getInsts] {
        set other_name [$other getName]
        if { $other_name ne $name && [string match "${group}_${kind}_*" $other_name] && ![regexp {_tie_} $other_name]
             && ![dict exists $used $other_name] && [spare_free $other] } {
          incr others
        }
      }
      if { $others == 0 } {
        continue
      }
      lassign [spare_centre $inst] x y
      set distance [expr { hypot($x - [lindex $anchor 0], $y - [lindex $anchor 1]) }]
      set key [list $distance $name]
      if { $best eq {} || [lindex $best 0] > $distance || ([lindex $best 0] == $distance && [string compare $name [lindex $best 1]] < 0) } {
        set best [list $distance $name $inst]
      }
    }
  }
  if { $best eq {} } {
    error "no free spare $kind in $groups"
  }
  return $best
}

# Queries. Each names a net of the routed base, found before anything moves.
proc net_on { inst_name pin } {
  set iterm [[inst_named $inst_name] findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    error "$inst_name has no pin $pin on a net"
  }
  return [$iterm getNet]
}

proc is_buffer { inst } {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# The net at the start of a chain of buffers that ends in NET
proc through_buffers { net } {
  while { 1 } {
    set driver [driver_of $net]
    if { $driver eq "NULL" || ![is_buffer [$driver getInst]] } {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# The input of the cell that drives INST/PIN which comes from port PORT through buffers alone
proc port_input { port inst_name pin } {
  set driver [driver_of [net_on $inst_name $pin]]
  if { $driver eq "NULL" } {
    error "the net on $inst_name/$pin has no driver"
  }
  set found {}
  foreach iterm [[$driver getInst] getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set start [through_buffers [$iterm getNet]]
    foreach bterm [$start getBTerms] {
      if { [$bterm getName] eq $port } {
        lappend found [$iterm getNet]
      }
    }
  }
  if { [llength $found] != 1 } {
    error "[llength $found] inputs of [[$driver getInst] getName] come from port $port, 1 expected"
  }
  return [lindex $found 0]
}

# Names among NAMES whose wiring in DEF uses a held layer (a net that gains a pin is routed again,
# so it must have none)
proc nets_on_held_layers { def names } {
  global eco3
  set channel [open $def r]
  set text [read $channel]
  close $channel
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set found {}
  set section [string range $text [string first "\nNETS " $text] end]
  foreach statement [split $section ";"] {
    if { ![regexp {^\s*-\s+(\S+)} $statement -> name] } {
      continue
    }
    set name [string map {\\ {}} $name]
    if { ![dict exists $wanted $name] } {
      continue
    }
    foreach held $eco3(held_layers) {
      if { [regexp "(ROUTED|NEW)\\s+$held\\s" $statement] || [regexp "\\)\\s+${held}_" $statement] } {
        lappend found $name
        break
      }
    }
  }
  return $found
}

# The net of the buffer tree that feeds INST/PIN, with room for COUNT more loads under the fanout
# limit and no wiring on a held layer in the base, whose loads lie nearest NEAR (mean place of its
# loads); ties broken by name
proc tree_leaf { inst_name pin near_name count } {
  global fanout_limit
  set root [through_buffers [net_on $inst_name $pin]]
  lassign [spare_centre [inst_named $near_name]] near_x near_y
  set best {}
  set candidates {}
  set queue [list $root]
  set seen [dict create]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set loads 0
    set xs 0.0
    set ys 0.0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      incr loads
      lassign [spare_centre [$iterm getInst]] x y
      set xs [expr { $xs + $x }]
      set ys [expr { $ys + $y }]
      if { [is_buffer [$iterm getInst]] } {
        lappend queue [[[$iterm getInst] findITerm X] getNet]
      }
    }
    if { $loads > 0 && $loads + $count <= $fanout_limit } {
      lappend candidates [list [expr { hypot($xs / $loads - $near_x, $ys / $loads - $near_y) }] [$net getName]]
    }
  }
  set held [nets_on_held_layers $::env(ECO3_BASE_BUILD)/final.def [lmap candidate $candidates { lindex $candidate 1 }]]
  foreach candidate [lsort -real -index 0 [lsort -index 1 $candidates]] {
    if { [lsearch -exact $held [lindex $candidate 1]] < 0 } {
      set best $candidate
      break
    }
  }
  if { $best eq {} } {
    error "no net of the tree of [$root getName] has room for $count more loads"
  }
  return [net_named [lindex $best 1]]
}

# The tie-low net of a spare group with room for COUNT more loads under the tie fanout, whose tie
# cell lies nearest NEAR; ties broken by name
proc tie_net { near_name count } {
  global spare
  lassign [spare_centre [inst_named $near_name]] near_x near_y
  set best {}
  foreach net [[block] getNets] {
    if { ![is_tie_net $net] } {
      continue
    }
    set loads 0
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      } elseif { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq {} || $loads + $count > $spare(tie_fanout) } {
      continue
    }
    lassign [spare_centre $driver] x y
    set distance [expr { hypot($x - $near_x, $y - $near_y) }]
    if { $best eq {} || $distance < [lindex $best 0] || ($distance == [lindex $best 0] && [string compare [$net getName] [lindex $best 1]] < 0) } {
      set best [list $distance [$net getName]]
    }
  }
  if { $best eq {} } {
    error "no tie net with room for $count more loads"
  }
  return [net_named [lindex $best 1]]
}

# The input pin on net NET of the one cell in the combinational fan-in cone of INST/PIN (followed back
# through cells that are not registers) that reads NET, as {instance pin}
proc pin_in_cone { net inst_name pin } {
  global eco3
  set start [net_on $inst_name $pin]
  set seen [dict create]
  set queue [list $start]
  set found {}
  while { [llength $queue] > 0 } {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $seen [$current getName]] } {
      continue
    }
    dict set seen [$current getName] 1
    set driver [driver_of $current]
    if { $driver eq "NULL" } {
      continue
    }
    set cell [$driver getInst]
    if { [string match $eco3(register_cells) [[$cell getMaster] getName]] || [[$cell getMaster] isBlock] } {
      continue
    }
    foreach iterm [$cell getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      if { [[$iterm getNet] getName] eq [$net getName] } {
        lappend found [list [$cell getName] [[$iterm getMTerm] getName]]
      }
      lappend queue [$iterm getNet]
    }
  }
  if { [llength $found] != 1 } {
    error "[llength $found] pins on [$net getName] in the fan-in cone of $inst_name/$pin, 1 expected: $found"
  }
  return [lindex $found 0]
}

# A net by its function, from flow/eco3/query.py's answers for the base's netlist
set channel [open $::env(ECO3_QUERIES) r]
eval [read $channel]
close $channel
proc function_net { name } {
  global eco3_net
  if { ![info exists eco3_net($name)] } {
    error "no function query $name in $::env(ECO3_QUERIES)"
  }
  set net [net_named $eco3_net($name)]
  if { $net eq "NULL" } {
    error "query $name answered $eco3_net($name), which the database lacks"
  }
  return $net
}

set fanout_limit 8
set resolved [dict create]
set resolved_rows {}
foreach { name query } $eco3(nets) {
  lassign $query kind
  switch -- $kind {
    function { set net [function_net [lindex $query 1]] }
    pin { set net [net_on [lindex $query 1] [lindex $query 2]] }
    port_input { set net [port_input {*}[lrange $query 1 end]] }
    tree_leaf { set net [tree_leaf {*}[lrange $query 1 end]] }
    tie_net { set net [tie_net {*}[lrange $query 1 end]] }
    default { error "net $name: unknown query $kind" }
  }
  dict set resolved $name [$net getName]
  lappend resolved_rows [join [list $name [$net getName] $query] "\t"]
  puts "net $name: [$net getName] ($query)"
}
# Pins by query: pin_in_cone NET INSTANCE PIN, NET a name of eco3(nets)
set resolved_pins [dict create]
foreach { name query } $eco3(pins) {
  lassign $query kind net_name inst_name pin
  if { $kind ne "pin_in_cone" } {
    error "pin $name: unknown query $kind"
  }
  set found [pin_in_cone [net_named [dict get $resolved $net_name]] $inst_name $pin]
  dict set resolved_pins $name $found
  lappend resolved_rows [join [list $name [join $found /] $query] "\t"]
  puts "pin $name: [join $found /] ($query)"
}
proc resolve { name } {
  global resolved
  if { [string index $name 0] eq "@" } {
    set key [string range $name 1 end]
    if { ![dict exists $resolved $key] } {
      error "no query for $name in eco3(nets)"
    }
    return [dict get $resolved $key]
  }
  return $name
}
set gate_list {}
foreach { gate kind gate_pins } $eco3(gates) {
  set gate_resolved {}
  foreach { pin name } $gate_pins {
    lappend gate_resolved $pin [resolve $name]
  }
  lappend gate_list $gate $kind $gate_resolved
}
set reconnect_list {}
foreach { inst_name pin name } $eco3(reconnect) {
  if { [string index $inst_name 0] eq "@" } {
    set key [string range $inst_name 1 end]
    if { ![dict exists $resolved_pins $key] } {
      error "no pin query $inst_name in eco3(pins)"
    }
    lassign [dict get $resolved_pins $key] inst_name pin
  }
  lappend reconnect_list $inst_name $pin [resolve $name]
}
set eco3(gates) $gate_list
set eco3(reconnect) $reconnect_list

# Mapping: each gate's spare, chosen in the list's order
set chosen [dict create]
set used [dict create]
set rows {}
foreach { gate kind gate_pins } $eco3(gates) {
  set anchor [anchor_of $gate_pins $chosen]
  if { $anchor eq {} } {
    error "gate $gate: none of its nets reaches a placed cell yet; list it after a gate on its nets"
  }
  lassign [query_spare $gate $kind $anchor $used] distance name inst
  dict set used $name $gate
  dict set chosen $gate [list $inst $gate_pins]
  lassign [spare_centre $inst] x y
  lappend rows [join [list $gate $name [[$inst getMaster] getName] [format %.2f [microns $x]] [format %.2f [microns $y]] \
    [format %.1f [microns $distance]] [join $gate_pins " "]] "\t"]
}

# With ECO3_MAP_ONLY set, the stage stops here, before any change, and writes the mapping alone
if { [info exists ::env(ECO3_MAP_ONLY)] && $::env(ECO3_MAP_ONLY) ne "" } {
  set channel [open $::env(ECO3_MAP_ONLY) w]
  puts $channel "# gate\tspare\tcell\tx_um\ty_um\tdistance_um\tpins (the query's anchor is the mean place of the cells on the gate's nets)"
  puts $channel [join $rows \n]
  puts $channel "# name\tnet\tquery"
  puts $channel [join $resolved_rows \n]
  close $channel
  exit
}

# Connections. Every net whose pins change is touched and routed again.
set touched [dict create]
proc touch { net } {
  global touched
  dict set touched [$net getName] $net
}
# Pins that each net lost (their boxes) and the nets that gained a pin
set lost_pins [dict create]
set gained [dict create]
proc attach { iterm name } {
  global lost_pins gained
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    touch $old
    set box [$iterm getBBox]
    dict lappend lost_pins [$old getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $iterm disconnect
  }
  set net [net_named $name]
  if { $net eq "NULL" } {
    if { ![regexp {^eco3_} $name] } {
      error "net $name is neither in the layout nor a new net of the change"
    }
    set net [odb::dbNet_create [block] $name]
    puts "new net $name"
  }
  $iterm connect $net
  touch $net
  dict set gained [$net getName] 1
}
set new_registers {}
set removed_nets {}
dict for { gate entry } $chosen {
  lassign $entry inst gate_pins
  foreach { pin name } $gate_pins {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" } {
      error "gate $gate: [$inst getName] has no pin $pin"
    }
    attach $iterm $name
  }
  if { [string match "*sdfrbpq*" [[$inst getMaster] getName]] } {
    lappend new_registers $gate [$inst getName]
  }
}
foreach { inst_name pin name } $eco3(reconnect) {
  set iterm [[inst_named $inst_name] findITerm $pin]
  if { $iterm eq "NULL" } {
    error "$inst_name has no pin $pin"
  }
  attach $iterm $name
}
# The clock buffer's output is a clock net, like the leaf that feeds it
dict for { gate entry } $chosen {
  lassign $entry inst gate_pins
  foreach { pin name } $gate_pins {
    if { $pin eq "CLK" } {
      [net_named $name] setSigType CLOCK
    }
  }
}

# A touched net left with a driver and no load (a released pin's old net) is removed, its driver's
# output left open like a spare's. A tie whose inputs all went to the change keeps its net, unrouted,
# so that the tie cell stays connected as the base has it.
set opened {}
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  set loads 0
  set driver {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    } elseif { [$iterm isOutputSignal] } {
      lappend driver $iterm
    }
  }
  if { $loads == 0 && [is_tie_net $net] } {
    lappend opened "[[[lindex $driver 0] getInst] getName]/[[[lindex $driver 0] getMTerm] getName] (net kept)"
  } elseif { $loads == 0 } {
    foreach iterm $driver {
      lappend opened "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      $iterm disconnect
    }
    dict unset touched $name
    lappend removed_nets $name
    odb::dbNet_destroy $net
  }
}
puts "outputs left open: $opened"

# Fanout within the library's limit on every touched net
dict for { name net } $touched {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads > $fanout_limit } {
    error "net $name drives $loads inputs, over the limit of $fanout_limit"
  }
}

# Layers of the named nets' wiring in a DEF
proc wiring_layers { def names } {
  set channel [open $def r]
  set text [read $channel]
  close $channel
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set layers [dict create]
  set section [string range $text [string first "\nNETS " $text] end]
  foreach statement [split $section ";"] {
    if { ![regexp {^\s*-\s+(\S+)} $statement -> name] } {
      continue
    }
    set name [string map {\\ {}} $name]
    if { ![dict exists $wanted $name] } {
      continue
    }
    foreach { - layer } [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $statement] {
      dict set layers $layer 1
    }
    foreach { - via } [regexp -all -inline {\)\s+([A-Za-z]\S*)} $statement] {
      if { $via ni {NEW RECT MASK VIRTUAL} } {
        dict set layers $via 1
      }
    }
  }
  return [lsort [dict keys $layers]]
}
# A touched net that only lost pins and is wired on a held layer keeps its wiring but for the branches
# that reached the lost pins (flow/eco3/trim.py on the base's DEF), so that no held mask changes; it is
# not routed again
proc held_layer { layer } {
  global eco3
  foreach held $eco3(held_layers) {
    if { $layer eq $held || [string match ${held}_* $layer] } {
      return 1
    }
  }
  return 0
}
set trimmed {}
set tech_db [[ord::get_db] getTech]
dict for { name net } $touched {
  if { [dict exists $gained $name] || ![dict exists $lost_pins $name] || [is_tie_net $net] } {
    continue
  }
  set base_layers [wiring_layers $::env(ECO3_BASE_BUILD)/final.def [list $name]]
  set on_held 0
  foreach layer $base_layers {
    if { [held_layer $layer] } {
      set on_held 1
    }
  }
  if { !$on_held } {
    continue
  }
  set boxes [concat {*}[dict get $lost_pins $name]]
  set lines [split [string trim [exec python3 flow/eco3/trim.py $::env(ECO3_BASE_BUILD)/final.def $name {*}$boxes]] \n]
  set summary [lindex $lines end]
  if { ![regexp {^removed (\d+) (\S+)$} $summary -> count layers] } {
    error "trim of $name: no summary in: $summary"
  }
  foreach layer [split $layers ,] {
    if { [held_layer $layer] } {
      error "trim of $name would take wiring off held layer $layer"
    }
  }
  odb::dbWire_destroy [$net getWire]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach line [lrange $lines 0 end-1] {
    set fields [split $line]
    set layer [$tech_db findLayer [lindex $fields 1]]
    if { $layer eq "NULL" } {
      error "trim of $name: no layer in: $line"
    }
    $encoder newPath $layer ROUTED
    switch -- [lindex $fields 0] {
      segment {
        $encoder addPoint [lindex $fields 2] [lindex $fields 3]
        $encoder addPoint [lindex $fields 4] [lindex $fields 5]
      }
      via {
        set via [$tech_db findVia [lindex $fields 4]]
        if { $via eq "NULL" } {
          error "trim of $name: no technology via in: $line"
        }
        $encoder addPoint [lindex $fields 2] [lindex $fields 3]
        $encoder addTechVia $via
      }
      patch {
        $encoder addPoint [lindex $fields 2] [lindex $fields 3]
        $encoder addRect {*}[lrange $fields 4 7]
      }
      default {
        error "trim of $name: cannot read: $line"
      }
    }
  }
  $encoder end
  puts "trimmed $name: $count wiring elements off, [llength $lines] left less one"
  lappend trimmed $name
  dict unset touched $name
}

# Touched nets lose their wiring and are routed on the change's layers; tie nets on the tie layers
set tie_names {}
set signal_names {}
dict for { name net } $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  if { [is_tie_net $net] } {
    lappend tie_names $name
  } else {
    lappend signal_names $name
  }
}
set before_def $build_dir/eco3_before.def
write_def $before_def
if { [llength $tie_names] > 0 } {
  set_net_routing -layers $spare(tie_layers) $tie_names
}
set_net_routing -layers $eco3(route_layers) $signal_names
global_route -end_incremental

set violations_file $report_dir/eco3_route_drc.rpt
detailed_route -output_drc $violations_file -droute_end_iter $route(end_iteration) -verbose 1
set antennas [check_antennas -report_file $report_dir/eco3_antennas.rpt]
set violations 0
if { [file exists $violations_file] } {
  set channel [open $violations_file r]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
check_placement -verbose
set routed_def $build_dir/eco3_routed.def
write_def $routed_def

set used_layers [wiring_layers $routed_def [dict keys $touched]]
puts "touched nets' wiring: $used_layers"

# A held layer in the wiring of a touched net, before or after, would change a held mask
proc held_in { layers } {
  global eco3
  set found {}
  foreach layer $layers {
    foreach held $eco3(held_layers) {
      if { $layer eq $held || [string match ${held}_* $layer] } {
        lappend found $layer
      }
    }
  }
  return $found
}
set held_before [held_in [wiring_layers $::env(ECO3_BASE_BUILD)/final.def [dict keys $touched]]]
set held_after [held_in $used_layers]
if { [llength $held_before] > 0 || [llength $held_after] > 0 } {
  error "touched nets have wiring on held layers: before [join $held_before ,], after [join $held_after ,]"
}

# Neighbours back to their wiring, as in the spare stage (flow/spares/restore.py, check_def.tcl)
set released {}
set moved 0
set spliced_def $build_dir/eco3_spliced.def
set released_file $build_dir/eco3_released.txt
set spliced_drc $report_dir/eco3_spliced_drc.rpt
for { set round 0 } { 1 } { incr round } {
  set channel [open $released_file w]
  puts $channel [join [concat [dict keys $touched] $released] \n]
  close $channel
  set restore [exec python3 flow/spares/restore.py $routed_def $before_def $released_file $spliced_def]
  puts "round $round: $restore"
  if { $round == 0 } {
    regexp {restored (\d+)} $restore -> moved
  }
  file delete -force $spliced_drc $::env(STAGE_OUTPUT)
  exec env SPARE_DEF=$spliced_def SPARE_DRC=$spliced_drc STAGE_OUTPUT=$::env(STAGE_OUTPUT) \
    {*}$::env(ECO3_CHECK_RUN) flow/spares/check_def.tcl > $build_dir/logs/eco3_check_$round.log 2>@1
  set channel [open $spliced_drc r]
  set spliced_report [read $channel]
  close $channel
  set count [regexp -all -line {^\s*violation type} $spliced_report]
  puts "round $round: $count violations in the spliced layout"
  if { $count == 0 } {
    break
  }
  set named {}
  foreach { - name } [regexp -all -inline {net:(\S+)} $spliced_report] {
    set name [string map {\\ {}} $name]
    set net [net_named $name]
    if { $net ne "NULL" && ![$net isSpecial] && ![dict exists $touched $name] && [lsearch -exact $released $name] < 0 } {
      lappend named $name
    }
  }
  set named [lsort -unique $named]
  foreach name $named {
    if { [lsearch -exact $trimmed $name] >= 0 } {
      error "trimmed net $name breaks a rule in the spliced layout, see $spliced_drc"
    }
  }
  if { [llength $named] == 0 || $round >= $eco3(restore_rounds) } {
    error "$count violations left in the spliced layout after round $round, see $spliced_drc"
  }
  lappend released {*}$named
}
if { ![file exists $::env(STAGE_OUTPUT)] } {
  error "the spliced layout's session wrote no database"
}

# Records: the spares used, the touched nets, the scan chains with the new registers
set channel [open $build_dir/eco3_spares.tsv w]
puts $channel "# gate\tspare\tcell\tx_um\ty_um\tdistance_um\tpins (the query's anchor is the mean place of the cells on the gate's nets)"
puts $channel [join $rows \n]
close $channel
set channel [open $build_dir/eco3_resolved.tsv w]
puts $channel "# name\tnet\tquery"
puts $channel [join $resolved_rows \n]
close $channel
set channel [open $build_dir/eco3_nets.txt w]
puts $channel [join [lsort [concat [dict keys $touched] $removed_nets $trimmed]] \n]
close $channel
set channel [open $build_dir/eco3_open_outputs.txt w]
puts $channel [join $opened \n]
close $channel

# Each new register goes into the chain list after the register that the settings name for it
set chain_after [dict create]
dict for { gate after } $eco3(chain) {
  set index [lsearch -exact $new_registers $gate]
  if { $index < 0 } {
    error "chain gate $gate is no register of the change"
  }
  dict set chain_after [string map {[ \\[ ] \\]} $after] [lindex $new_registers [expr { $index + 1 }]]
}
set channel [open $::env(ECO3_BASE_BUILD)/scan_chains.txt r]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set out {}
set found 0
set chain_index -1
foreach line $lines {
  if { [regexp {^chain\s} $line] } {
    set chain_index [llength $out]
  }
  lappend out $line
  set flop [string trim $line]
  if { [dict exists $chain_after $flop] } {
    incr found
    lappend out "  [dict get $chain_after $flop]"
    set header [lindex $out $chain_index]
    if { ![regexp {^(.*\s)(\d+)$} $header -> head length] } {
      error "no chain length in: $header"
    }
    lset out $chain_index "$head[expr { $length + 1 }]"
  }
}
if { $found != [dict size $chain_after] } {
  error "$found of [dict size $chain_after] chain places found in the base's scan chains"
}
set channel [open $build_dir/scan_chains.txt w]
puts $channel [join $out \n]
close $channel

write_figures $report_dir/eco3_change.txt [list \
  gates [llength [dict keys $chosen]] \
  registers [expr { [llength $new_registers] / 2 }] \
  nets_touched [expr { [dict size $touched] + [llength $removed_nets] + [llength $trimmed] }] \
  nets_removed [llength $removed_nets] \
  nets_trimmed [llength $trimmed] \
  outputs_left_open [llength $opened] \
  tie_nets_touched [llength $tie_names] \
  route_violations $violations \
  antenna_violations $antennas \
  neighbours_moved_by_router $moved \
  neighbours_released [llength $released] \
  restore_rounds $round \
  wiring_layers [join $used_layers ,]]
write_figures $report_dir/detail_route.txt [list violations $violations]
if { $violations > 0 || $antennas > 0 } {
  error "$violations routing and $antennas antenna violations; see $report_dir"
}
