# Copy of a spared layout with one spare group taken out, the bad input of the spare reach check.
# Without CHECK_SPARE_GROUP the group is the one whose loss leaves the largest reach.

foreach name {CHECK_LAYOUT CHECK_SPARE_SETTINGS CHECK_OUTPUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
}
source $::env(CHECK_SPARE_SETTINGS)
set prefix $spare(prefix)
set mix [dict create {*}$spare(mix)]
read_db $::env(CHECK_LAYOUT)
set block [ord::get_db_block]
set scale [expr { double([$block getDbUnitsPerMicron]) }]

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Groups, their spares by kind, and the registers
set registers {}
set members [dict create]
set spares_of [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if { [string match $prefix* $name] } {
    if { ![regexp {^(g[0-9]+)_} [string range $name [string length $prefix] end] -> group] } {
      error "spare cell $name has no group in its name"
    }
    dict lappend members $prefix$group $inst
    if { [dict exists $mix [$master getName]] } {
      dict lappend spares_of [$master getName] [list $prefix$group {*}[centre $inst]]
    }
  } elseif { [$master isSequential] && ![$master isBlock] } {
    lappend registers [centre $inst]
  }
}
if { [dict size $members] < 2 || [llength $registers] == 0 } {
  error "[dict size $members] spare groups and [llength $registers] registers in $::env(CHECK_LAYOUT)"
}

# For every register and kind the nearest group with that kind and the distance to the next one.
# A group's loss moves the register to the next one.
set loss [dict create]
foreach group [dict keys $members] {
  dict set loss $group 0
}
set worst 0
foreach register $registers {
  lassign $register x y
  dict for { cell spares } $spares_of {
    unset -nocomplain nearest
    foreach candidate $spares {
      lassign $candidate group spare_x spare_y
      set distance [expr { abs($spare_x - $x) + abs($spare_y - $y) }]
      if { ![info exists nearest($group)] || $distance < $nearest($group) } {
        set nearest($group) $distance
      }
    }
    set ranked [lsort -integer -stride 2 -index 1 [array get nearest]]
    lassign $ranked first best second next
    if { $best > $worst } {
      set worst $best
    }
    if { $second ne "" && $next > [dict get $loss $first] } {
      dict set loss $first $next
    }
  }
}

if { [info exists ::env(CHECK_SPARE_GROUP)] && $::env(CHECK_SPARE_GROUP) ne "" } {
  set chosen $::env(CHECK_SPARE_GROUP)
  if { ![dict exists $members $chosen] } {
    error "no group $chosen in $::env(CHECK_LAYOUT)"
  }
} else {
  set chosen [lindex [lsort -integer -decreasing -stride 2 -index 1 $loss] 0]
}
set left [expr { max($worst, [dict get $loss $chosen]) }]

# The group's cells and its tie nets
set cells 0
foreach inst [dict get $members $chosen] {
  odb::dbInst_destroy $inst
  incr cells
}
set nets 0
foreach net [$block getNets] {
  if { [string match ${chosen}_* [$net getName]] } {
    odb::dbNet_destroy $net
    incr nets
  }
}
write_db $::env(CHECK_OUTPUT)
puts [format "removed %s (%d cells, %d nets) from %s: worst reach %.1f um without it, %.1f um with every group, in %s" \
  $chosen $cells $nets $::env(CHECK_LAYOUT) [expr { $left / $scale }] [expr { $worst / $scale }] $::env(CHECK_OUTPUT)]
