# Spare-cell groups on a released routed database, at the places that the pattern stage wrote
# (SPARE_POINTS). Each group holds the settings' mix and its tie cells; the cells take fill sites
# nearest their group's place, clear of the keep-outs, and the fill is put back around them. Every
# spare input is tied low through a tie cell, whose net is routed on the tie layers alone; spare
# outputs stay open. No released cell is moved, resized or removed, and only the tie nets are
# routed.
#
# A spare register is the design's scan register with asynchronous reset. Its clock, reset, data,
# scan data and scan enable are all tied low: the reset holds it at 0 (a defined state in gate
# simulation), its clock pin is no clock-tree sink, and no input floats.

source flow/common/stage.tcl
source flow/eco/sites.tcl
source flow/spares/common.tcl
open_stage

# The tie nets are wired on spare(tie_layers), Metal1 among them, which the design's routing
# range leaves out: this stage's range reaches down to the lowest tie layer
set_routing
lassign [split $spare(tie_layers) -] low_layer high_layer
lassign [split $routing(signal_layers) -] signal_low signal_high
set tech [[ord::get_db] getTech]
if { [[$tech findLayer $low_layer] getRoutingLevel] < [[$tech findLayer $signal_low] getRoutingLevel] } {
  set_routing_layers -signal $low_layer-$signal_high
}
# Only the tie nets are routed here: the global router may count every track of the tie layers
foreach layer [list $low_layer $high_layer] {
  set_global_routing_layer_adjustment $layer 0.0
}
global_route -start_incremental

# Group places
set points {}
set channel [open $::env(SPARE_POINTS) r]
foreach line [split [read $channel] "\n"] {
  if { [regexp {^\s*(#|$)} $line] } {
    continue
  }
  if { ![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(\S+)$} $line -> group x y kind] } {
    error "unread line in $::env(SPARE_POINTS): $line"
  }
  lappend points [list $group [dbu $x] [dbu $y] $kind]
}
close $channel
if { [llength $points] == 0 } {
  error "no group places in $::env(SPARE_POINTS)"
}

set keepouts [spare_keepouts]
free_places
set tie_master [spare_master $spare(tie_cell)]
set cells_before [llength [[block] getInsts]]

set added {}
set tie_nets {}
set spread {}
set group_inputs [dict create]
set group_ties [dict create]
foreach point $points {
  lassign $point group x y kind
  if { [[block] findInst ${group}_tie_0] ne "NULL" } {
    error "group $group is already in the database"
  }

  # The mix, registers first (the widest), then the ties
  set members {}
  foreach { cell number } $spare(mix) {
    set master [spare_master $cell]
    set short [regsub {^sg13g2_} $cell {}]
    for { set index 0 } { $index < $number } { incr index } {
      lappend members [odb::dbInst_create [block] $master ${group}_${short}_$index]
    }
  }
  set members [lsort -command { apply { { a b } { expr { [[$b getMaster] getWidth] - [[$a getMaster] getWidth] } } } } $members]
  # The anchor needs room for the widest cell; where the window has none, it widens step by step
  set anchor {}
  foreach scale { 1 2 3 } {
    if { ![catch { spare_anchor [list $x $y] $keepouts [[[lindex $members 0] getMaster] getWidth] $scale } anchor] } {
      break
    }
    set anchor {}
  }
  if { [llength $anchor] != 2 } {
    error "group $group: no free run for its widest cell within [expr { 3 * $spare(window) }] um of its place"
  }
  lappend spread {*}[spare_place $members $anchor $keepouts $spare(group_radius)]

  # Inputs from left to right, spare(tie_fanout) to a tie, each tie at the free place nearest the
  # middle of its inputs: a tie net then runs mostly across the rows, along Metal2's direction
  set inputs {}
  foreach inst $members {
    lassign [spare_centre $inst] cx cy
    foreach pin [spare_inputs [$inst getMaster]] {
      lappend inputs [list $cy $cx [$inst findITerm $pin]]
    }
  }
  if { [llength $inputs] != [spare_mix_inputs] } {
    error "group $group: [llength $inputs] inputs, [spare_mix_inputs] expected"
  }
  set inputs [lsort -integer -index 0 $inputs]
  set inputs [lsort -integer -index 1 $inputs]
  dict set group_inputs $group $inputs
  set ties {}
  for { set index 0 } { $index < [spare_tie_count] } { incr index } {
    set chunk [lrange $inputs [expr { $index * $spare(tie_fanout) }] [expr { ($index + 1) * $spare(tie_fanout) - 1 }]]
    set tie [odb::dbInst_create [block] $tie_master ${group}_tie_$index]
    set net [odb::dbNet_create [block] ${group}_tie_${index}_lo]
    [$tie findITerm $spare(tie_pin)] connect $net
    set sx 0
    set sy 0
    foreach entry $chunk {
      lassign $entry cy cx iterm
      $iterm connect $net
      incr sx $cx
      incr sy $cy
    }
    spare_place [list $tie] [list [expr { $sx / [llength $chunk] }] [expr { $sy / [llength $chunk] }]] $keepouts $spare(group_radius)
    lappend ties $tie
    lappend tie_nets $net
  }
  dict set group_ties $group $ties
  lappend added {*}$members {*}$ties
}
connect_supplies
write_db $build_dir/02_placed.odb
set before_def $build_dir/spare_before.def
write_def $before_def

# Tie nets: new, on the tie layers
set tie_names [lmap net $tie_nets { $net getName }]
set_net_routing -layers $spare(tie_layers) $tie_names
global_route -end_incremental

set violations_file $report_dir/spare_route_drc.rpt
detailed_route -output_drc $violations_file -droute_end_iter $route(end_iteration) -verbose 1
set antennas [check_antennas -report_file $report_dir/spare_antennas.rpt]

filler_placement $route(fill_cells)
connect_supplies
check_placement -verbose

set violations 0
if { [file exists $violations_file] } {
  set channel [open $violations_file r]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}

# Layers of the tie wiring, read from the DEF's routed nets: a dict of each tie net with wire or
# vias off the tie layers, and the count of tie nets not routed or missing
proc tie_wiring { routed_def tie_names } {
  global spare
  write_def $routed_def
  set channel [open $routed_def r]
  set text [read $channel]
  close $channel
  lassign [split $spare(tie_layers) -] low_layer high_layer
  set allowed {}
  set inside 0
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if { [$layer getName] eq $low_layer } {
      set inside 1
    }
    if { $inside } {
      lappend allowed [$layer getName]
    }
    if { [$layer getName] eq $high_layer } {
      break
    }
  }
  set off [dict create]
  set unrouted 0
  set tie_set [dict create]
  foreach name $tie_names {
    dict set tie_set $name 1
  }
  set nets_section [string range $text [string first "\nNETS " $text] end]
  foreach statement [split $nets_section ";"] {
    if { ![regexp {^\s*-\s+(\S+)} $statement -> name] || ![dict exists $tie_set $name] } {
      continue
    }
    dict unset tie_set $name
    if { ![regexp {\+\s+ROUTED\s} $statement] } {
      puts "tie net $name is not routed"
      incr unrouted
      continue
    }
    foreach { - layer } [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $statement] {
      if { [lsearch -exact $allowed $layer] < 0 } {
        puts "tie net $name has wire on $layer"
        dict incr off $name
      }
    }
    foreach { - via } [regexp -all -inline {\)\s+([A-Za-z]\S*)} $statement] {
      if { $via in {NEW RECT MASK VIRTUAL} } {
        continue
      }
      set via_object [[block] findVia $via]
      if { $via_object eq "NULL" } {
        set via_object [[[ord::get_db] getTech] findVia $via]
      }
      if { $via_object eq "NULL" } {
        error "tie net $name: via $via is not in the database"
      }
      foreach box [$via_object getBoxes] {
        set layer [[$box getTechLayer] getName]
        if { [[$box getTechLayer] getType] eq "ROUTING" && [lsearch -exact $allowed $layer] < 0 } {
          puts "tie net $name has via $via to $layer"
          dict incr off $name
        }
      }
    }
  }
  return [list $off [expr { $unrouted + [dict size $tie_set] }]]
}

# A tie net that the router took off the tie layers is routed again, with other draws of the
# router, up to spare(layer_rounds) times
set routed_def $build_dir/spare_routed.def
for { set layer_round 0 } { 1 } { incr layer_round } {
  lassign [tie_wiring $routed_def $tie_names] off missing
  if { [dict size $off] == 0 || $layer_round >= $spare(layer_rounds) } {
    break
  }
  # The groups of those nets share their inputs out among their ties anew, the list of inputs
  # turned by one more place each round, and all their tie nets are routed again
  set groups [lsort -unique [lmap name [dict keys $off] { regsub {_tie_\d+_lo$} $name {} }]]
  puts "layer round $layer_round: [dict size $off] tie nets off the tie layers, groups $groups tied and routed again"
  global_route -start_incremental
  foreach group $groups {
    set inputs [dict get $group_inputs $group]
    set turn [expr { ($layer_round + 1) % [llength $inputs] }]
    set inputs [concat [lrange $inputs $turn end] [lrange $inputs 0 [expr { $turn - 1 }]]]
    set index 0
    foreach entry $inputs {
      lassign $entry cy cx iterm
      set net [[lindex [dict get $group_ties $group] [expr { $index / $spare(tie_fanout) }]] findITerm $spare(tie_pin)]
      $iterm disconnect
      $iterm connect [$net getNet]
      incr index
    }
    foreach tie [dict get $group_ties $group] {
      set wire [[[$tie findITerm $spare(tie_pin)] getNet] getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $violations_file -droute_end_iter $route(end_iteration) -or_seed [expr { $layer_round + 1 }] -verbose 1
  set channel [open $violations_file r]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  filler_placement $route(fill_cells)
  connect_supplies
}
set off_layer [tcl::mathop::+ 0 {*}[dict values $off]]
set unrouted 0

# The router moves neighbours to make way, and some more besides. Every neighbour goes back to
# its wiring from before the route but those that then break a rule beside the tie wires, which
# keep the router's; each round checks the spliced layout in a session of its own, which writes
# the stage's database once nothing is left.
set released {}
set moved 0
set spliced_def $build_dir/spare_spliced.def
set released_file $build_dir/spare_released.txt
set spliced_drc $report_dir/spare_spliced_drc.rpt
for { set round 0 } { 1 } { incr round } {
  set channel [open $released_file w]
  puts $channel [join [concat $tie_names $released] \n]
  close $channel
  set restore [exec python3 flow/spares/restore.py $routed_def $before_def $released_file $spliced_def]
  puts "round $round: $restore"
  if { $round == 0 } {
    regexp {restored (\d+)} $restore -> moved
  }
  file delete -force $spliced_drc $::env(STAGE_OUTPUT)
  exec env SPARE_DEF=$spliced_def SPARE_DRC=$spliced_drc STAGE_OUTPUT=$::env(STAGE_OUTPUT) \
    {*}$::env(SPARE_CHECK_RUN) flow/spares/check_def.tcl > $build_dir/logs/spare_check_$round.log 2>@1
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
    set net [[block] findNet $name]
    if { $net eq "NULL" } {
      set net [[block] findNet [string map {[ \\[ ] \\]} $name]]
    }
    if { $net ne "NULL" && ![$net isSpecial] && [lsearch -exact $tie_names $name] < 0 && [lsearch -exact $released $name] < 0 } {
      lappend named $name
    }
  }
  set named [lsort -unique $named]
  if { [llength $named] == 0 || $round >= $spare(restore_rounds) } {
    error "$count violations left in the spliced layout after round $round, see $spliced_drc"
  }
  lappend released {*}$named
}
if { ![file exists $::env(STAGE_OUTPUT)] } {
  error "the spliced layout's session wrote no database"
}

set logic_added [expr { [llength $added] }]
write_figures $report_dir/detail_route.txt [list violations $violations]
write_figures $report_dir/spare_insert.txt [list \
  groups [llength $points] \
  cells_added $logic_added \
  tie_nets [llength $tie_names] \
  largest_spread_um [format %.1f [tcl::mathfunc::max {*}$spread]] \
  mean_spread_um [format %.1f [expr { [tcl::mathop::+ {*}$spread] / [llength $spread] }]] \
  route_violations $violations \
  neighbours_moved_by_router $moved \
  neighbours_released [llength $released] \
  restore_rounds $round \
  antenna_violations $antennas \
  tie_nets_off_layers $off_layer \
  tie_layer_rounds $layer_round \
  tie_nets_unrouted [expr { $unrouted + $missing }]]
set channel [open $build_dir/spare_nets.txt w]
puts $channel [join $tie_names \n]
close $channel
if { $violations > 0 || $antennas > 0 || $off_layer > 0 || $unrouted > 0 || $missing > 0 } {
  error "$violations routing, $antennas antenna violations, $off_layer tie wires off $spare(tie_layers), [expr { $unrouted + $missing }] tie nets unrouted; see $report_dir"
}

# The spare registers join no scan chain, so the base's chains stand
file copy -force $::env(SPARE_BASE_BUILD)/scan_chains.txt $build_dir/scan_chains.txt
