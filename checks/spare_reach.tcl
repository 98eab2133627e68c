# Reach of the spare cells from the registers of one level, run by the place-and-route tool

set failures 0

proc fail { item text } {
  incr ::failures
  puts "FAIL  $item: $text"
}

proc pass { item text } {
  puts "PASS  $item: $text"
}

proc stop { text } {
  fail $::item "cannot run: $text"
  exit 1
}

proc figure { name value } {
  puts [format "      %-28s %s" $name $value]
}

set item spare-reach
foreach name {CHECK_LEVEL CHECK_LAYOUT CHECK_SPARE_SETTINGS CHECK_FIGURES PDK_ROOT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop "$name is not set"
  }
}
set level $::env(CHECK_LEVEL)
set item "spare-reach $level"
if { $level ni {olc_partition fantail_olc} } {
  stop "unknown level $level"
}
set layout $::env(CHECK_LAYOUT)
file delete $::env(CHECK_FIGURES)
if { ![file isfile $layout] } {
  stop "no layout $layout"
}

# The level's settings source the release's by relative path, so this runs from the top folder
set settings $::env(CHECK_SPARE_SETTINGS)
if { ![file isfile $settings] } {
  stop "no settings $settings"
}
if { [catch { source $settings } message] } {
  stop "$settings not read: $message"
}
foreach key {mix prefix reach_um} {
  if { ![info exists spare($key)] } {
    stop "$settings sets no spare($key)"
  }
}
set prefix $spare(prefix)
set bound_um $spare(reach_um)
if { ![string is double -strict $bound_um] || $bound_um <= 0 } {
  stop "spare(reach_um) is '$bound_um'"
}
if { [llength $spare(mix)] == 0 || [llength $spare(mix)] % 2 != 0 } {
  stop "spare(mix) is not a list of cells and counts"
}
set mix [dict create {*}$spare(mix)]

# Views for a DEF; a database carries its own. The cells' Liberty tells which are registers.
if { [file extension $layout] eq ".odb" } {
  set reader { read_db $layout }
} elseif { [file extension $layout] eq ".def" } {
  set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set reader {
    read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
      read_lef $kit_dir/sg13g2_sram/lef/$macro.lef
    }
    if { [info exists ::env(CHECK_MACRO_LEFS)] } {
      foreach lef $::env(CHECK_MACRO_LEFS) {
        if { ![file isfile $lef] } {
          error "no LEF $lef"
        }
        read_lef $lef
      }
    }
    read_def $layout
  }
} else {
  stop "$layout is neither a database nor a DEF"
}
if { [catch $reader message] } {
  stop "$layout not read: $message"
}
set block [ord::get_db_block]
if { $block eq "NULL" || [llength [$block getInsts]] == 0 } {
  stop "$layout holds no design"
}
set scale [expr { double([$block getDbUnitsPerMicron]) }]

proc microns { value } {
  return [format %.1f [expr { $value / $::scale }]]
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Spares that a metal-only change has used (CHECK_SPARES_USED, the change's table: gate, spare, cell
# and more, tab-separated, # comments), if any: they count as design cells, and reach is measured
# over the spares that are left. Each listed spare must be wired into the design, and every other
# spare must still be free (inputs on its group's tie nets, outputs open).
set used [dict create]
if { [info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne "" } {
  set used_file $::env(CHECK_SPARES_USED)
  if { ![file isfile $used_file] } {
    stop "no table of used spares $used_file"
  }
  set channel [open $used_file r]
  foreach line [split [read $channel] "\n"] {
    if { [regexp {^\s*(#|$)} $line] } {
      continue
    }
    set fields [split $line "\t"]
    if { [llength $fields] < 3 || ![string match $prefix* [lindex $fields 1]] } {
      close $channel
      stop "unread line in $used_file: $line"
    }
    dict set used [lindex $fields 1] [lindex $fields 0]
  }
  close $channel
  if { [dict size $used] == 0 } {
    stop "no used spares in $used_file"
  }
}

proc spare_is_free { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] } {
      if { $net ne "NULL" && ![regexp "^$::prefix\[^_\]+_tie_\\d+_lo\$" [$net getName]] } {
        return 0
      }
    } elseif { $net eq "NULL" || ![regexp "^$::prefix\[^_\]+_tie_\\d+_lo\$" [$net getName]] } {
      return 0
    }
  }
  return 1
}

# Spare cells by group, and the design's registers: sequential standard cells, not blocks
set registers {}
set groups [dict create]
set used_found 0
set misused {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set spare_cell [string match $prefix* $name]
  if { $spare_cell && [dict size $used] > 0 && ![string match *_tie_* $name] } {
    set free [spare_is_free $inst]
    if { [dict exists $used $name] } {
      incr used_found
      if { $free } {
        lappend misused "$name is listed as used but is still tied"
      }
      set spare_cell 0
    } elseif { !$free } {
      lappend misused "$name is wired into the design but not listed as used"
    }
  }
  if { !$spare_cell && (![$master isSequential] || [$master isBlock]) } {
    continue
  }
  if { [$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER} } {
    stop "$name is not placed"
  }
  if { !$spare_cell } {
    lappend registers [list $name {*}[centre $inst]]
    continue
  }
  if { ![regexp {^(g[0-9]+)_} [string range $name [string length $prefix] end] -> group] } {
    stop "spare cell $name has no group in its name"
  }
  dict lappend groups $prefix$group [list $name [$master getName] {*}[centre $inst]]
}
if { [dict size $groups] == 0 } {
  stop "no spare groups (no cell named $prefix*) in $layout"
}
if { [dict size $used] > 0 } {
  if { $used_found != [dict size $used] } {
    lappend misused "[expr { [dict size $used] - $used_found }] listed spares are not in the layout"
  }
  if { [llength $misused] > 0 } {
    fail "$item used" "[llength $misused] faults: [join [lrange $misused 0 4] {; }]"
  } else {
    pass "$item used" "$used_found spares wired in as listed in $used_file, every other spare free"
  }
}
if { [llength $registers] == 0 } {
  stop "no registers in $layout"
}

# Every group holds the whole mix, but for the spares that a change used
set short {}
set taken_text {}
set spares_of [dict create]
dict for { group members } $groups {
  set count [dict create]
  foreach member $members {
    lassign $member name cell x y
    dict incr count $cell
    if { [dict exists $mix $cell] } {
      dict lappend spares_of $cell [list $x $y $name]
    }
  }
  dict for { cell number } $mix {
    set found [expr { [dict exists $count $cell] ? [dict get $count $cell] : 0 }]
    set taken 0
    dict for { used_spare gate } $used {
      if { [string match ${group}_* $used_spare] && [string match *_[regsub {^sg13g2_} $cell {}]_* $used_spare] } {
        incr taken
      }
    }
    if { $found + $taken < $number } {
      lappend short "$group $found of $number $cell"
    } elseif { $taken > 0 } {
      lappend taken_text "$group $taken $cell"
    }
  }
}
set mix_cells [tcl::mathop::+ {*}[dict values $mix]]
if { [llength $short] > 0 } {
  fail "$item groups" "[llength $short] counts short of the mix: [join [lrange $short 0 9] {, }][expr { [llength $short] > 10 ? ", ..." : "" }]"
} else {
  pass "$item groups" "[dict size $groups] groups, each with the whole mix of $mix_cells cells[expr { [llength $taken_text] > 0 ? ", less those used: [join $taken_text {, }]" : "" }]"
}

# Nearest spare of each kind from each register, Manhattan distance centre to centre
set worst -1
set worst_register ""
set worst_place ""
set worst_kind ""
set worst_spare ""
dict for { cell number } $mix {
  set kind_worst($cell) -1
}
set group_worst -1
foreach register $registers {
  lassign $register name x y
  set best -1
  dict for { group members } $groups {
    foreach member $members {
      set distance [expr { abs([lindex $member 2] - $x) + abs([lindex $member 3] - $y) }]
      if { $best < 0 || $distance < $best } {
        set best $distance
      }
    }
  }
  if { $best > $group_worst } {
    set group_worst $best
  }
  dict for { cell spares } $spares_of {
    set best -1
    foreach candidate $spares {
      set distance [expr { abs([lindex $candidate 0] - $x) + abs([lindex $candidate 1] - $y) }]
      if { $best < 0 || $distance < $best } {
        set best $distance
        set nearest [lindex $candidate 2]
      }
    }
    if { $best > $kind_worst($cell) } {
      set kind_worst($cell) $best
    }
    if { $best > $worst } {
      set worst $best
      set worst_register $name
      set worst_place "[microns $x] [microns $y]"
      set worst_kind $cell
      set worst_spare $nearest
    }
  }
}
dict for { cell number } $mix {
  if { ![dict exists $spares_of $cell] } {
    set worst inf
    set worst_kind $cell
  }
}

set figures [list \
  worst_reach_um [expr { $worst eq "inf" ? "none" : [microns $worst] }] \
  bound_um $bound_um \
  groups [dict size $groups] \
  registers [llength $registers] \
  worst_register $worst_register \
  worst_register_um $worst_place \
  worst_kind $worst_kind \
  nearest_spare $worst_spare \
  worst_group_reach_um [microns $group_worst]]
dict for { cell number } $mix {
  if { $kind_worst($cell) >= 0 } {
    lappend figures reach_${cell}_um [microns $kind_worst($cell)]
  }
}

puts "spare reach of $level in $layout, from $settings"
foreach { name value } [lrange $figures 0 17] {
  figure $name $value
}
if { $worst eq "inf" } {
  fail $item "no spare $worst_kind in any group"
} elseif { $worst > $bound_um * $scale } {
  fail $item "[microns $worst] um from register $worst_register to the nearest $worst_kind ($worst_spare), bound $bound_um um"
} else {
  pass $item "[microns $worst] um from register $worst_register to the nearest $worst_kind ($worst_spare), bound $bound_um um"
}

# At the top, the register file and the APB slave, where a change is most likely
if { $level eq "fantail_olc" } {
  foreach unit {u_register_file u_apb_slave} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach register $registers {
      lassign $register name x y
      if { [string match $unit.* $name] } {
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
        incr count
      }
    }
    if { $count == 0 } {
      stop "no registers named $unit.* in $layout"
    }
    set x [expr { $sum_x / $count }]
    set y [expr { $sum_y / $count }]
    set best -1
    dict for { group members } $groups {
      foreach member $members {
        set distance [expr { abs([lindex $member 2] - $x) + abs([lindex $member 3] - $y) }]
        if { $best < 0 || $distance < $best } {
          set best $distance
          set nearest $group
        }
      }
    }
    lappend figures ${unit}_registers $count ${unit}_centre_um "[microns $x] [microns $y]" ${unit}_reach_um [microns $best] \
      ${unit}_group $nearest
    set text "[microns $best] um from the centre of its $count registers ([microns $x], [microns $y] um) to group $nearest, bound $bound_um um"
    if { $best > $bound_um * $scale } {
      fail "$item $unit" $text
    } else {
      pass "$item $unit" $text
    }
  }
}

file mkdir [file dirname $::env(CHECK_FIGURES)]
set channel [open $::env(CHECK_FIGURES) w]
foreach { name value } $figures {
  puts $channel [format "%-36s %s" $name $value]
}
close $channel
exit [expr { $failures > 0 }]
