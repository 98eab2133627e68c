# Spare cells: the settings' mix and pattern, keep-outs, free sites and names, shared by the
# pattern and insertion stages
#
# Settings (flow/LEVEL/settings.tcl):
#   spare(mix)            cell and count, the cells of one group
#   spare(tie_cell)       tie cell and its output pin (spare(tie_pin)); every spare input is tied
#                         through one, at most spare(tie_fanout) inputs to a tie
#   spare(pitch)          grid pitch in x and y, um; spare(origin) its first point from the die's origin
#   spare(clearance)      distance kept from every keep-out, um
#   spare(keepout_cells)  cells whose places are keep-outs too (the clock trunk's buffers)
#   spare(window)         half-width of the square in which a grid point needs free sites, um
#   spare(dense_factor)   a grid cell with more registers than this times the mean gets a second group
#   spare(reach_um)       greatest distance from a register to its nearest group
#   spare(prefix)         name prefix of spare cells, ties and tie nets
#   spare(tie_layers)     layers of the tie wiring

proc spare_group_name { index } {
  return [format "%sg%02d" $::spare(prefix) $index]
}

proc spare_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    error "no cell $name in the libraries"
  }
  return $master
}

# Signal inputs of a cell
proc spare_inputs { master } {
  set pins {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT" } {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

proc spare_mix_cells {} {
  set count 0
  foreach { cell number } $::spare(mix) {
    incr count $number
  }
  return $count
}

proc spare_mix_inputs {} {
  set count 0
  foreach { cell number } $::spare(mix) {
    incr count [expr { $number * [llength [spare_inputs [spare_master $cell]]] }]
  }
  return $count
}

proc spare_tie_count {} {
  return [expr { int(ceil([spare_mix_inputs] / double($::spare(tie_fanout)))) }]
}

# Area of one group with its ties, in database units squared
proc spare_group_area {} {
  set area 0.0
  foreach { cell number } [concat $::spare(mix) [list $::spare(tie_cell) [spare_tie_count]]] {
    set master [spare_master $cell]
    set area [expr { $area + $number * double([$master getWidth]) * [$master getHeight] }]
  }
  return $area
}

# Keep-outs widened by the clearance: placement blockages (halos among them), macros, the clock
# trunk's cells, and the band along the core's edge
proc spare_keepouts {} {
  set clearance [dbu $::spare(clearance)]
  set boxes {}
  foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [lsearch -exact $::spare(keepout_cells) [$master getName]] >= 0 } {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set widened {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend widened [list [expr { $x0 - $clearance }] [expr { $y0 - $clearance }] [expr { $x1 + $clearance }] [expr { $y1 + $clearance }]]
  }
  set core [[block] getCoreArea]
  set ::spare_core [list [expr { [$core xMin] + $clearance }] [expr { [$core yMin] + $clearance }] \
    [expr { [$core xMax] - $clearance }] [expr { [$core yMax] - $clearance }]]
  return $widened
}

proc spare_inside { keepouts x y } {
  lassign $::spare_core cx0 cy0 cx1 cy1
  if { $x < $cx0 || $x > $cx1 || $y < $cy0 || $y > $cy1 } {
    return 1
  }
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return 1
    }
  }
  return 0
}

proc spare_overlaps { keepouts x0 y0 x1 y1 } {
  lassign $::spare_core cx0 cy0 cx1 cy1
  if { $x0 < $cx0 || $x1 > $cx1 || $y0 < $cy0 || $y1 > $cy1 } {
    return 1
  }
  foreach box $keepouts {
    lassign $box bx0 by0 bx1 by1
    if { $x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0 } {
      return 1
    }
  }
  return 0
}

# Runs of fill clear of the keep-outs: {centre_x centre_y width height}
proc spare_free_runs { keepouts } {
  global free
  free_places
  set row_height [[lindex [[block] getRows] 0] getBBox]
  set height [$row_height dy]
  set runs {}
  foreach y [lsort -integer [array names free]] {
    foreach place $free($y) {
      lassign $place x_min x_max
      if { ![spare_overlaps $keepouts $x_min $y $x_max [expr { $y + $height }]] } {
        lappend runs [list [expr { ($x_min + $x_max) / 2 }] [expr { $y + $height / 2 }] [expr { $x_max - $x_min }] $height]
      }
    }
  }
  return $runs
}

proc spare_nearest_free { runs x y } {
  set best {}
  set best_distance {}
  foreach run $runs {
    lassign $run cx cy
    set distance [expr { abs($cx - $x) + abs($cy - $y) }]
    if { $best_distance eq "" || $distance < $best_distance } {
      set best [list $cx $cy]
      set best_distance $distance
    }
  }
  return $best
}

proc spare_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc spare_distance_to { points location } {
  lassign $location x y
  set best {}
  foreach point $points {
    set distance [expr { abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) }]
    if { $best eq "" || $distance < $best } {
      set best $distance
    }
  }
  return $best
}

# Places each cell at the free place nearest the target {x y}, clear of the keep-outs and within
# radius_um (spare(window) by default) of the target in x and in y, in list order; the fill under a
# cell is removed and the rest of its place stays free. Returns each cell's distance from the
# target in microns.
proc spare_place { insts target keepouts { radius_um "" } } {
  global free
  if { $radius_um eq "" } {
    set radius_um $::spare(window)
  }
  set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
  set orient_of [dict create]
  set row_height 0
  foreach row [[block] getRows] {
    dict set orient_of [[$row getBBox] yMin] [$row getOrient]
    set row_height [[$row getBBox] dy]
  }
  lassign $target target_x target_y
  set radius [dbu $radius_um]
  set displacement {}
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach y [array names free] {
      if { abs($y + $row_height / 2 - $target_y) > $radius } {
        continue
      }
      set index 0
      foreach place $free($y) {
        lassign $place x_min x_max fill
        if { $x_max - $x_min >= $width } {
          set x [expr { max($x_min, min($target_x - $width / 2, $x_max - $width)) }]
          set x [expr { $x_min + (($x - $x_min) / $site_width) * $site_width }]
          if { abs($x + $width / 2 - $target_x) <= $radius
               && ![spare_overlaps $keepouts $x $y [expr { $x + $width }] [expr { $y + $row_height }]] } {
            set cost [expr { abs($x + $width / 2 - $target_x) + abs($y + $row_height / 2 - $target_y) }]
            if { [llength $best] == 0 || $cost < [lindex $best 0] } {
              set best [list $cost $y $index $x]
            }
          }
        }
        incr index
      }
    }
    if { [llength $best] == 0 } {
      error "no free sites within $radius_um um of [microns $target_x] [microns $target_y] for [$inst getName]"
    }
    lassign $best cost y index x
    lappend displacement [microns $cost]
    lassign [lindex $free($y) $index] x_min x_max fill
    $inst setOrient [dict get $orient_of $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED

    set kept {}
    foreach filler $fill {
      set box [$filler getBBox]
      if { [$box xMax] > $x && [$box xMin] < $x + $width } {
        odb::dbInst_destroy $filler
      } else {
        lappend kept $filler
      }
    }
    set pieces {}
    if { $x > $x_min } {
      lappend pieces [list $x_min $x [lmap filler $kept { expr { [[$filler getBBox] xMax] <= $x ? $filler : [continue] } }]]
    }
    if { $x + $width < $x_max } {
      lappend pieces [list [expr { $x + $width }] $x_max \
        [lmap filler $kept { expr { [[$filler getBBox] xMin] >= $x + $width ? $filler : [continue] } }]]
    }
    set free($y) [lreplace $free($y) $index $index {*}$pieces]
  }
  return $displacement
}

# Anchor of a group near its place: the centre of the free run, within scale times spare(window)
# of the place and at least min_width wide (the group's widest cell), that has the most free width around it
# (spare(anchor_box) um across), so that a group lies compact and its tie nets stay short
proc spare_anchor { target keepouts { min_width 0 } { scale 1 } } {
  global free
  lassign $target target_x target_y
  set radius [dbu [expr { $scale * $::spare(window) }]]
  set half [expr { [dbu $::spare(anchor_box)] / 2 }]
  set row_height [[lindex [[block] getRows] 0] getBBox]
  set height [$row_height dy]
  set runs {}
  foreach y [array names free] {
    if { abs($y + $height / 2 - $target_y) > $radius + $half } {
      continue
    }
    foreach place $free($y) {
      lassign $place x_min x_max
      if { ![spare_overlaps $keepouts $x_min $y $x_max [expr { $y + $height }]] } {
        lappend runs [list $x_min $x_max [expr { $y + $height / 2 }]]
      }
    }
  }
  set best {}
  foreach run $runs {
    lassign $run x_min x_max cy
    set cx [expr { ($x_min + $x_max) / 2 }]
    if { abs($cx - $target_x) > $radius || abs($cy - $target_y) > $radius || $x_max - $x_min < $min_width } {
      continue
    }
    set width 0
    foreach other $runs {
      lassign $other o_min o_max o_y
      if { abs($o_y - $cy) <= $half } {
        set overlap [expr { min($o_max, $cx + $half) - max($o_min, $cx - $half) }]
        if { $overlap > 0 } {
          incr width $overlap
        }
      }
    }
    set distance [expr { abs($cx - $target_x) + abs($cy - $target_y) }]
    if { [llength $best] == 0 || $width > [lindex $best 0] || ($width == [lindex $best 0] && $distance < [lindex $best 1]) } {
      set best [list $width $distance $cx $cy]
    }
  }
  if { [llength $best] == 0 } {
    error "no free run within [expr { $scale * $::spare(window) }] um of [microns $target_x] [microns $target_y]"
  }
  return [lrange $best 2 3]
}
