# Free sites for an ECO's cells: the fill cells' places. A cell goes to the free place nearest its
# target; the fill under it is removed, and the rest of that place stays free for the next cell.

proc free_places {} {
  global eco free
  array unset free
  foreach inst [[block] getInsts] {
    if { [lsearch -exact $eco(fill_cells) [[$inst getMaster] getName]] >= 0 } {
      set box [$inst getBBox]
      lappend free([$box yMin]) [list [$box xMin] [$box xMax] [list $inst]]
    }
  }

  # Touching fill cells make one place
  foreach y [array names free] {
    set merged {}
    foreach place [lsort -integer -index 0 $free($y)] {
      lassign $place x_min x_max fill
      if { [llength $merged] > 0 && [lindex $merged end 1] >= $x_min } {
        lassign [lindex $merged end] last_min last_max last_fill
        set merged [lreplace $merged end end [list $last_min [expr { max($last_max, $x_max) }] [concat $last_fill $fill]]]
      } else {
        lappend merged [list $x_min $x_max $fill]
      }
    }
    set free($y) $merged
  }
}

# Places each cell at the free place nearest its target {x y} in the dict targets, in list order;
# returns each cell's distance from its target in microns
proc place_near { insts targets } {
  global eco free

  free_places
  set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
  set orient_of [dict create]
  set row_height 0
  foreach row [[block] getRows] {
    dict set orient_of [[$row getBBox] yMin] [$row getOrient]
    set row_height [[$row getBBox] dy]
  }
  set radius [dbu $eco(search_radius)]

  set displacement {}
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    lassign [dict get $targets [$inst getName]] target_x target_y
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
          set cost [expr { abs($x + $width / 2 - $target_x) + abs($y + $row_height / 2 - $target_y) }]
          if { [llength $best] == 0 || $cost < [lindex $best 0] } {
            set best [list $cost $y $index $x]
          }
        }
        incr index
      }
    }
    if { [llength $best] == 0 } {
      error "no free sites within $eco(search_radius) um of [$inst getName]"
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
