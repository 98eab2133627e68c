# Drawn wiring of the clock trunk

# Cut array between a metal layer and the next one up, from the kit's generate rule of that cut:
# tree(via_cuts) rows and columns, 2x2 where the level sets none
proc trunk_via { lower } {
  set tech [[ord::get_db] getTech]
  set bottom [$tech findLayer $lower]
  set cut [$bottom getUpperLayer]
  set top [$cut getUpperLayer]
  lassign {2 2} rows columns
  if { [info exists ::tree(via_cuts)] } {
    lassign $::tree(via_cuts) rows columns
  }
  set name trunk_[string tolower [$cut getName]]_${rows}x${columns}
  set via [[block] findVia $name]
  if { $via ne "NULL" } {
    return $via
  }
  foreach rule [$tech getViaGenerateRules] {
    set layer_rules {}
    for {set index 0} {$index < [$rule getViaLayerRuleCount]} {incr index} {
      set layer_rule [$rule getViaLayerRule $index]
      dict set layer_rules [[$layer_rule getLayer] getName] $layer_rule
    }
    if { [lsort [dict keys $layer_rules]] eq [lsort [list $lower [$top getName] [$cut getName]]] } {
      break
    }
    set rule NULL
  }
  if { $rule eq "NULL" } {
    error "no via rule from $lower to [$top getName]"
  }
  set cut_rule [dict get $layer_rules [$cut getName]]
  set size [[$cut_rule getRect] dx]
  lassign [$cut_rule getSpacing] pitch_x pitch_y
  lassign [[dict get $layer_rules $lower] getEnclosure] bottom_x bottom_y
  lassign [[dict get $layer_rules [$top getName]] getEnclosure] top_x top_y

  set params [odb::dbViaParams]
  $params setBottomLayer $bottom
  $params setCutLayer $cut
  $params setTopLayer $top
  $params setXCutSize $size
  $params setYCutSize $size
  $params setXCutSpacing [expr { $pitch_x - $size }]
  $params setYCutSpacing [expr { $pitch_y - $size }]
  $params setXBottomEnclosure $bottom_x
  $params setYBottomEnclosure $bottom_y
  $params setXTopEnclosure $top_x
  $params setYTopEnclosure $top_y
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  set via [odb::dbVia_create [block] $name]
  $via setViaGenerateRule $rule
  $via setViaParams $params
  return $via
}

# Width of the trunk rule on a layer
proc rule_width { layer } {
  set rule [[block] findNonDefaultRule $::tree(rule)]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  return [[$rule getLayerRule $tech_layer] getWidth]
}

# Pieces of one net: wires {layer x1 y1 x2 y2 ruled} and vias {lower x y}, in database units
proc add_wire { net layer x1 y1 x2 y2 { ruled 1 } } {
  lappend ::trunk_wires($net) [list $layer $x1 $y1 $x2 $y2 $ruled]
}

proc add_stack { net from to x y } {
  set order {Metal1 Metal2 Metal3 Metal4 Metal5}
  for {set index [lsearch $order $from]} {$index < [lsearch $order $to]} {incr index} {
    set via [list [lindex $order $index] $x $y]
    if { ![info exists ::trunk_vias($net)] || $via ni $::trunk_vias($net) } {
      lappend ::trunk_vias($net) $via
    }
  }
}

# Metal1 shapes of a cell's master in the design's coordinates, by owner: a pin's name or OBS
proc cell_shapes { inst } {
  set master [$inst getMaster]
  lassign [$inst getLocation] origin_x origin_y
  set height [$master getHeight]
  set flipped [expr { [$inst getOrient] eq "MX" }]
  if { [$inst getOrient] ni {R0 MX} } {
    error "[$inst getName] is placed [$inst getOrient], where only R0 and MX are handled"
  }
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [$mterm getName] $box
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend boxes OBS $box
  }
  set shapes {}
  foreach {owner box} $boxes {
    if { [[$box getTechLayer] getName] ne "Metal1" } {
      continue
    }
    set y1 [$box yMin]
    set y2 [$box yMax]
    if { $flipped } {
      lassign [list [expr { $height - $y2 }] [expr { $height - $y1 }]] y1 y2
    }
    lappend shapes [list $owner [expr { $origin_x + [$box xMin] }] [expr { $origin_y + $y1 }] \
      [expr { $origin_x + [$box xMax] }] [expr { $origin_y + $y2 }]]
  }
  return $shapes
}

# Way out of a buffer pin on Metal1, at the input pin's height, to a pad just beyond the cell's
# edge: the output leaves to the west from its westmost finger, the input to the east. Returns the
# pad's centre after checking the way against the cell's other Metal1.
proc pin_exit { net inst pin } {
  set shapes [cell_shapes $inst]
  set box [$inst getBBox]
  foreach shape $shapes {
    if { [lindex $shape 0] eq $::tree(input_pin) } {
      set y [expr { ([lindex $shape 2] + [lindex $shape 4]) / 2 }]
    }
  }
  set wire_half [expr { [rule_width Metal1] / 2 }]
  set candidates {}
  foreach shape $shapes {
    lassign $shape owner x1 y1 x2 y2
    if { $owner eq $pin && $y1 <= $y - $wire_half && $y2 >= $y + $wire_half } {
      lappend candidates [list [expr { ($x1 + $x2) / 2 }] $x1 $x2]
    }
  }
  if { $pin eq $::tree(input_pin) } {
    set inside [lindex [lsort -integer -index 0 $candidates] end 0]
    set pad_x [expr { [$box xMax] + [dbu $::tree(pad_offset)] }]
  } else {
    set inside [lindex [lsort -integer -index 0 $candidates] 0 0]
    set pad_x [expr { [$box xMin] - [dbu $::tree(pad_offset)] }]
  }
  if { $inside eq "" } {
    error "no Metal1 of [$inst getName]/$pin at the exit height"
  }
  set pad_x [expr { 10 * round($pad_x / 10.0) }]

  set clearance [dbu $::tree(clearance)]
  set pad_half [pad_reach Metal1]
  set ways [list \
    [list [expr { min($inside, $pad_x) - $clearance }] [expr { $y - $wire_half - $clearance }] \
      [expr { max($inside, $pad_x) + $clearance }] [expr { $y + $wire_half + $clearance }]] \
    [list [expr { $pad_x - $pad_half - $clearance }] [expr { $y - $pad_half - $clearance }] \
      [expr { $pad_x + $pad_half + $clearance }] [expr { $y + $pad_half + $clearance }]]]
  foreach shape $shapes {
    lassign $shape owner x1 y1 x2 y2
    if { $owner eq $pin } {
      continue
    }
    foreach way $ways {
      if { $x1 < [lindex $way 2] && $x2 > [lindex $way 0] && $y1 < [lindex $way 3] && $y2 > [lindex $way 1] } {
        error "the way out of [$inst getName]/$pin meets its $owner Metal1"
      }
    }
  }
  add_wire $net Metal1 $inside $y $pad_x $y
  return [list $pad_x $y]
}

# Half the size of a via array's pad on a metal layer
proc pad_reach { layer } {
  set reach 0
  set order {Metal1 Metal2 Metal3 Metal4}
  set index [lsearch $order $layer]
  foreach lower [lrange $order [expr { max($index - 1, 0) }] $index] {
    foreach box [[trunk_via $lower] getBoxes] {
      if { [[$box getTechLayer] getName] eq $layer } {
        set reach [expr { max($reach, [$box dx] / 2, [$box dy] / 2) }]
      }
    }
  }
  return $reach
}

# Supply shapes near the trunk on the layers it uses, each via counted on both of its metals
proc supply_shapes { x1 x2 } {
  set shapes {}
  foreach name [list $::grid(power_net) $::grid(ground_net)] {
    foreach swire [[[block] findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox xMax] < $x1 || [$sbox xMin] > $x2 } {
          continue
        }
        if { [$sbox isVia] } {
          set via [$sbox getTechVia]
          if { $via eq "NULL" } {
            set via [$sbox getBlockVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$sbox getTechLayer] getName]]
        }
        foreach layer $layers {
          if { $layer in {Metal1 Metal2 Metal3} } {
            lappend shapes [list $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          }
        }
      }
    }
  }
  return $shapes
}

# Metal shapes of the drawn pieces, wire ends and via pads included
proc trunk_shapes { net } {
  set shapes {}
  foreach wire $::trunk_wires($net) {
    lassign $wire layer x1 y1 x2 y2 ruled
    set width [[[[ord::get_db] getTech] findLayer $layer] getWidth]
    if { $ruled } {
      set width [rule_width $layer]
    }
    set half [expr { $width / 2 }]
    lappend shapes [list $layer [expr { min($x1, $x2) - $half }] [expr { min($y1, $y2) - $half }] \
      [expr { max($x1, $x2) + $half }] [expr { max($y1, $y2) + $half }]]
  }
  foreach piece $::trunk_vias($net) {
    lassign $piece lower x y
    set via [trunk_via $lower]
    foreach box [$via getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { [string match Metal* $layer] } {
        lappend shapes [list $layer [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
          [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
      }
    }
  }
  return $shapes
}

# Two shapes on one layer closer than a gap
proc near { a b gap } {
  lassign $a layer_a ax1 ay1 ax2 ay2
  lassign $b layer_b bx1 by1 bx2 by2
  return [expr { $layer_a eq $layer_b && $ax1 < $bx2 + $gap && $bx1 < $ax2 + $gap && $ay1 < $by2 + $gap && $by1 < $ay2 + $gap }]
}

# Nearest column to a start, stepping toward a goal, where a run on Metal2 between two heights,
# with pads at its ends, keeps clear of the supply shapes
proc clear_column { start goal y1 y2 supply } {
  set half [pad_reach Metal2]
  set clearance [dbu $::tree(clearance)]
  set step [expr { ($goal > $start ? 1 : -1) * [dbu $::tree(column_step)] }]
  for {set column $start} {($column - $goal) * $step <= 0} {incr column $step} {
    set run [list Metal2 [expr { $column - $half }] [expr { min($y1, $y2) - $half }] [expr { $column + $half }] [expr { max($y1, $y2) + $half }]]
    set blocked 0
    foreach shape [list $run [lreplace $run 0 0 Metal3]] {
      foreach other $supply {
        if { [near $shape $other $clearance] } {
          set blocked 1
          break
        }
      }
    }
    if { !$blocked } {
      return $column
    }
  }
  error "no column clear of the grid from [microns $start] to [microns $goal]"
}

# Buffer to buffer: Metal3 from the output's pad to a column clear of the grid's via stacks, Metal2
# north to the row under the loads, Metal3 across it, and Metal2 up to each input's pad
proc buffer_stage { net driver loads supply } {
  lassign [pin_exit $net $driver $::tree(output_pin)] out_x out_y
  add_stack $net Metal1 Metal3 $out_x $out_y
  set jog_y [expr { [lindex [[lindex $loads 0] getLocation] 1] - [[$driver getMaster] getHeight] / 2 }]
  set inputs {}
  foreach load $loads {
    lappend inputs [pin_exit $net $load $::tree(input_pin)]
  }
  set column [clear_column $out_x [lindex $inputs 0 0] $out_y $jog_y $supply]
  # Where the pad's own column is clear, the pad's stack already reaches Metal2: a Metal3 jog of no
  # length there is an open to the router
  if { $column != $out_x } {
    add_wire $net Metal3 $out_x $out_y $column $out_y
    add_stack $net Metal2 Metal3 $column $out_y
  }
  add_wire $net Metal2 $column $out_y $column $jog_y
  add_stack $net Metal2 Metal3 $column $jog_y
  set columns [list $column]
  foreach input $inputs {
    lassign $input in_x in_y
    add_stack $net Metal2 Metal3 $in_x $jog_y
    add_wire $net Metal2 $in_x $jog_y $in_x $in_y
    add_stack $net Metal1 Metal2 $in_x $in_y
    lappend columns $in_x
  }
  add_wire $net Metal3 [tcl::mathfunc::min {*}$columns] $jog_y [tcl::mathfunc::max {*}$columns] $jog_y
}

# Writes the pieces into the database as the net's wire, on the trunk rule but for unruled pieces.
# The wire is fixed: the detailed router routes a net with a routed wire anew, and the ECO's route
# would too.
proc write_trunk { net } {
  set tech [[ord::get_db] getTech]
  set ndr [[block] findNonDefaultRule $::tree(rule)]
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach piece $::trunk_wires($net) {
    lassign $piece layer x1 y1 x2 y2 ruled
    set tech_layer [$tech findLayer $layer]
    if { $ruled } {
      $encoder newPath $tech_layer FIXED [$ndr getLayerRule $tech_layer]
    } else {
      $encoder newPath $tech_layer FIXED
    }
    $encoder addPoint $x1 $y1
    $encoder addPoint $x2 $y2
  }
  foreach piece $::trunk_vias($net) {
    lassign $piece lower x y
    set tech_layer [$tech findLayer $lower]
    $encoder newPath $tech_layer FIXED [$ndr getLayerRule $tech_layer]
    $encoder addPoint $x $y
    $encoder addVia [trunk_via $lower]
  }
  $encoder end
}
