# Top grid: TopMetal2 everywhere but the notch, TopMetal1 in the top's area and over the partitions,
# supply taps on TopMetal2 along the south and west edges

source flow/common/stage.tcl
source flow/fantail_olc/level.tcl
open_stage

# Supplies
foreach pin $kit(power_pins) {
  add_global_connection -net $grid(power_net) -pin_pattern "^[string map {! \\!} $pin]$" -power
}
foreach pin $kit(ground_pins) {
  add_global_connection -net $grid(ground_net) -pin_pattern "^[string map {! \\!} $pin]$" -ground
}
global_connect
set_voltage_domain -name CORE -power $grid(power_net) -ground $grid(ground_net)

# Core grid
# Every TopMetal2 strap is 12 um wide: a tap near the neck carries up to 100 mA, which at 60% of the
# layer's DC limit (16 mA/um) takes 10.4 um. Wider than 5 um, each pair keeps the 5 um of TM2.bR.
define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $grid(top_metal1_width) -pitch $grid(top_metal1_pitch) \
  -offset $grid(top_metal1_offset) -spacing $grid(top_metal1_spacing)
add_pdn_stripe -grid core -layer TopMetal2 -width $grid(top_metal2_width) -pitch $grid(top_metal2_pitch) \
  -offset $grid(top_metal2_offset) -spacing $grid(top_metal2_spacing) -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across their Metal4 supply pins
define_pdn_grid -name sram -macro -cells [list $macros(queue) $macros(bias)] -grid_over_boundary \
  -voltage_domains CORE -starts_with GROUND
add_pdn_stripe -grid sram -layer Metal5 -width $grid(sram_metal5_width) -pitch $grid(sram_metal5_pitch) \
  -offset $grid(sram_metal5_offset)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Partitions
# TopVia2 arrays join the partitions' TopMetal1 supply pins to the TopMetal2 straps. The top's own
# TopMetal1 straps run in the gaps between those pins and carry the north-south current over the
# partitions, so that it need not flow in partition TopMetal1. Each sits in the middle of its gap,
# clear of the pins on either side, and together with the pins they keep TopMetal1 under the
# density limit. A single strap's offset in a macro grid is its centre.
proc supply_pin_spans { inst layer } {
  set master [$inst getMaster]
  set width [$master getWidth]
  set box [$inst getBBox]
  set mirrored [expr { [$inst getOrient] in {MY R180} }]
  set spans {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if { [[$shape getTechLayer] getName] ne $layer } {
          continue
        }
        set x1 [$shape xMin]
        set x2 [$shape xMax]
        if { $mirrored } {
          lassign [list [expr { $width - $x2 }] [expr { $width - $x1 }]] x1 x2
        }
        lappend spans [list [expr { [$box xMin] + $x1 }] [expr { [$box xMin] + $x2 }]]
      }
    }
  }
  return [lsort -integer -index 0 -unique $spans]
}

set clearance [dbu $grid(partition_strap_clearance)]
set widest [dbu $grid(partition_strap_widest)]
set narrowest [dbu $grid(partition_strap_narrowest)]
set nets [list $grid(power_net) $grid(ground_net)]
set partition_straps {}
foreach inst [[block] getInsts] {
  if { [[$inst getMaster] getName] ne $floorplan(partition) } {
    continue
  }
  set name [$inst getName]
  define_pdn_grid -name partition_$name -macro -instances [list [string map {[ \\[ ] \\]} $name]] \
    -grid_over_boundary -halo 0 -voltage_domains CORE
  set origin [[$inst getBBox] xMin]
  set spans [supply_pin_spans $inst TopMetal1]
  if { [llength $spans] < 2 } {
    error "$name has [llength $spans] TopMetal1 supply pins"
  }
  set pin_width 0
  foreach span $spans {
    incr pin_width [expr { [lindex $span 1] - [lindex $span 0] }]
  }
  set strap_share [expr { ($grid(top_metal1_density_max) * [[$inst getMaster] getWidth] - $pin_width) / ([llength $spans] - 1) }]
  set straps 0
  foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
    set gap [expr { [lindex $right 0] - [lindex $left 1] - 2 * $clearance }]
    set width [expr { 10 * int(min($gap, $widest, $strap_share) / 10) }]
    if { $width < $narrowest } {
      continue
    }
    set centre [expr { ([lindex $left 1] + [lindex $right 0]) / 2 - $origin }]
    add_pdn_stripe -grid partition_$name -layer TopMetal1 -nets [lindex $nets [expr { $straps % 2 }]] \
      -width [microns $width] -offset [microns $centre] \
      -pitch [microns [[$inst getMaster] getWidth]] -number_of_straps 1
    incr straps
  }
  add_pdn_connect -grid partition_$name -layers {TopMetal1 TopMetal2}
  lappend partition_straps $name [format "%d TopMetal1 straps, %.2f um wide at most" $straps [microns [expr { 10 * int(min($widest, $strap_share) / 10) }]]]
}

pdngen

# Horizontal channel
# The core straps that fall in the channel between the partition rows drop a via stack onto every
# rail there, and each stack closes the vertical tracks under its strap. The channel's wires turn
# there to the partitions' pins and, at the neck, into the arm, and the global route overflowed
# under those columns. The channel's rails keep a strap of each net only every channel_strap_pitch,
# and only outside the partitions' pin field about the grid centre, which the vertical channel's
# straps feed, and away from the neck, where the arm's straps feed them.
set partition_boxes [lmap inst [[block] getInsts] { expr { [[$inst getMaster] getName] eq $floorplan(partition) ? [$inst getBBox] : [continue] } }]
set channel_north [tcl::mathfunc::min {*}[lmap box $partition_boxes { expr { [$box yMin] > 0 ? [$box yMin] : [continue] } }]]
set channel_south [tcl::mathfunc::max {*}[lmap box $partition_boxes { expr { [$box yMin] == 0 ? [$box yMax] : [continue] } }]]
lassign [notch_corner] arm_x
set centre_x [expr { ([tcl::mathfunc::min {*}[lmap box $partition_boxes { expr { [$box xMin] > 0 ? [$box xMin] : [continue] } }]]
  + [tcl::mathfunc::max {*}[lmap box $partition_boxes { expr { [$box xMin] == 0 ? [$box xMax] : [continue] } }]]) / 2 }]
set slack [dbu $grid(top_metal1_width)]
set removed_straps 0
foreach net $nets {
  set pieces {}
  foreach swire [[[block] findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal1" && [$sbox getDY] > [$sbox getDX]
           && [$sbox yMin] >= $channel_south - $slack && [$sbox yMax] <= $channel_north + $slack } {
        lappend pieces [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  set last_kept {}
  foreach piece [lsort -integer -index 0 $pieces] {
    lassign $piece x1 y1 x2 y2
    if { $x2 < $arm_x - [dbu $grid(channel_neck_clearance)] && abs(($x1 + $x2) / 2 - $centre_x) > [dbu $grid(channel_pin_field)]
         && ($last_kept eq {} || $x1 - $last_kept >= [dbu $grid(channel_strap_pitch)]) } {
      set last_kept $x1
      continue
    }
    foreach swire [[[block] findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        set layer [expr { [$sbox isVia] ? "" : [[$sbox getTechLayer] getName] }]
        if { $layer ne "TopMetal2" && [$sbox xMin] >= $x1 && [$sbox xMax] <= $x2 && [$sbox yMin] >= $y1 && [$sbox yMax] <= $y2 } {
          odb::dbSBox_destroy $sbox
        }
      }
    }
    incr removed_straps
  }
}

# Supply taps
# Five a rail on TopMetal2 where the chip's core ring joins: three along the south edge west of the
# notch line, the last beside the neck, and two along the west edge. Every tap touches the die edge,
# so the ring's TopMetal2 stubs reach each one from outside the block. On the west edge a tap is the
# end of a strap. On the south edge it is a stub from the edge up to the lowest strap of its rail.
# The lowest ground strap runs along the edge, so it is cut, with its vias, where a power stub passes,
# leaving the wide-line spacing on either side, and each ground tap lies just east of that cut.
lassign [notch_corner] notch_x
set die [[block] getDieArea]
set tap_size [dbu $grid(tap_size)]
set gap [dbu $grid(wide_top_metal2_spacing)]
set layer [[[ord::get_db] getTech] findLayer TopMetal2]

proc top_metal2_boxes { net_name } {
  set boxes {}
  foreach swire [[[block] findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        set via [$sbox getTechVia]
        if { $via eq "NULL" } {
          set via [$sbox getBlockVia]
        }
        if { [[$via getTopLayer] getName] eq "TopMetal2" } {
          lappend boxes $sbox
        }
      } elseif { [[$sbox getTechLayer] getName] eq "TopMetal2" } {
        lappend boxes $sbox
      }
    }
  }
  return $boxes
}

proc straps_of { net_name } {
  set boxes {}
  foreach sbox [top_metal2_boxes $net_name] {
    if { ![$sbox isVia] && [$sbox getDX] > [$sbox getDY] } {
      lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
  return [lsort -integer -index 1 $boxes]
}

# Opens the other rail's TopMetal2 where a stub passes
proc clear_path { net_name x1 y1 x2 y2 } {
  foreach sbox [top_metal2_boxes $net_name] {
    if { [$sbox xMax] <= $x1 || [$sbox xMin] >= $x2 || [$sbox yMax] <= $y1 || [$sbox yMin] >= $y2 } {
      continue
    }
    if { ![$sbox isVia] } {
      set swire [$sbox getSWire]
      set strap_layer [$sbox getTechLayer]
      set type [$sbox getWireShapeType]
      if { [$sbox xMin] < $x1 } {
        odb::dbSBox_create $swire $strap_layer [$sbox xMin] [$sbox yMin] $x1 [$sbox yMax] $type
      }
      if { [$sbox xMax] > $x2 } {
        odb::dbSBox_create $swire $strap_layer $x2 [$sbox yMin] [$sbox xMax] [$sbox yMax] $type
      }
    }
    odb::dbSBox_destroy $sbox
  }
}

set sources [open $build_dir/power_sources.toml w]
puts $sources "# Supply taps of fantail_olc, written by flow/fantail_olc/grid.tcl"
puts $sources "\[power\]"
set taps {}
set shift 0
foreach net $nets other [lreverse $nets] {
  set straps [straps_of $net]
  set lowest [lindex $straps 0]
  set spots {}
  foreach share $grid(taps_south) {
    set x [expr { $tap_size * round($share * $notch_x / $tap_size) + $shift }]
    set top [lindex $lowest 3]
    clear_path $other [expr { $x - $gap }] [$die yMin] [expr { $x + $tap_size + $gap }] $top
    set swire [lindex [[[block] findNet $net] getSWires] 0]
    odb::dbSBox_create $swire $layer $x [$die yMin] [expr { $x + $tap_size }] $top STRIPE
    lappend spots [list south $x [$die yMin] [expr { $x + $tap_size }] $top]
  }
  foreach share $grid(taps_west) {
    set target [expr { $share * [$die yMax] }]
    set nearest {}
    foreach strap $straps {
      if { [lindex $strap 0] == [$die xMin] && ($nearest eq {} || abs([lindex $strap 1] - $target) < abs([lindex $nearest 1] - $target)) } {
        set nearest $strap
      }
    }
    lappend spots [list west [lindex $nearest 0] [lindex $nearest 1] [expr { [lindex $nearest 0] + $tap_size }] [lindex $nearest 3]]
  }
  incr shift [expr { $tap_size + $gap }]

  set bterm [[block] findBTerm $net]
  if { $bterm eq "NULL" } {
    set bterm [odb::dbBTerm_create [[block] findNet $net] $net]
  }
  $bterm setIoType INOUT
  $bterm setSigType [expr { $net eq $grid(power_net) ? "POWER" : "GROUND" }]
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set points {}
  foreach spot $spots {
    lassign $spot edge x1 y1 x2 y2
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
    $pin setPlacementStatus FIRM
    set x [microns [expr { ($x1 + $x2) / 2 }]]
    set y [microns [expr { ($y1 + $y2) / 2 }]]
    lappend points [format {["TopMetal2", %.2f, %.2f]} $x $y]
    lappend taps "$net $edge" [format "TopMetal2 %.2f %.2f to %.2f %.2f" \
      [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources
write_figures $report_dir/taps.txt $taps

check_power_grid -net $grid(power_net)
check_power_grid -net $grid(ground_net)

# TM2.bR: a TopMetal2 line wider than 5 um keeps 5 um to any line beside it over more than 50 um
set lines {}
foreach net $nets {
  foreach swire [[[block] findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal2" } {
        lappend lines [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
set wide [dbu $grid(wide_top_metal2)]
set needed [dbu $grid(wide_top_metal2_spacing)]
set run_limit [dbu 50.0]
set too_close 0
foreach a $lines {
  lassign $a ax1 ay1 ax2 ay2
  foreach b $lines {
    lassign $b bx1 by1 bx2 by2
    if { $a eq $b || min($ax2 - $ax1, $ay2 - $ay1) <= $wide && min($bx2 - $bx1, $by2 - $by1) <= $wide } {
      continue
    }
    set run_x [expr { min($ax2, $bx2) - max($ax1, $bx1) }]
    set run_y [expr { min($ay2, $by2) - max($ay1, $by1) }]
    if { ($run_x > $run_limit && $run_y < 0 && -$run_y < $needed) || ($run_y > $run_limit && $run_x < 0 && -$run_x < $needed) } {
      incr too_close
    }
  }
}

write_figures $report_dir/grid.txt [concat $partition_straps [list \
  channel_straps_removed $removed_straps \
  top_metal2_lines [llength $lines] \
  top_metal2_wide_spacing_faults $too_close]]
if { $too_close > 0 } {
  error "$too_close TopMetal2 line pairs closer than TM2.bR allows"
}

save_stage
