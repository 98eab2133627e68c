# Utilization of one layout of a level, run by the place-and-route tool

set failures 0

proc fail { item text } {
  incr ::failures
  puts "FAIL  $item: $text"
}

proc pass { item text } {
  puts "PASS  $item: $text"
}

proc stop { text } {
  fail utilization "cannot run: $text"
  exit 1
}

proc figure { name value } {
  puts [format "      %-34s %s" $name $value]
}

foreach name {CHECK_LEVEL CHECK_STAGE CHECK_LAYOUT PDK_ROOT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop "$name is not set"
  }
}
set level $::env(CHECK_LEVEL)
if { $level ni {olc_partition fantail_olc} } {
  stop "unknown level $level"
}
set label $::env(CHECK_STAGE)
set path $::env(CHECK_LAYOUT)
set start [expr { [info exists ::env(CHECK_START)] && $::env(CHECK_START) eq "1" }]
if { ![file isfile $path] } {
  stop "no layout $path ($label)"
}
if { [file extension $path] ni {.odb .def} } {
  stop "$path is neither a database nor a DEF"
}

# The specification's starting utilization of a partition's free core. A core sized for it is a
# whole number of rows and sites, which the check allows for: the start may lie above it by half a
# row and half a site column of the core.
set start_target 0.62

proc area { rect } {
  lassign $rect x1 y1 x2 y2
  return [expr { double($x2 - $x1) * double($y2 - $y1) }]
}

proc clip { rect bounds } {
  lassign $rect x1 y1 x2 y2
  lassign $bounds bx1 by1 bx2 by2
  set clipped [list [expr { max($x1, $bx1) }] [expr { max($y1, $by1) }] [expr { min($x2, $bx2) }] [expr { min($y2, $by2) }]]
  lassign $clipped x1 y1 x2 y2
  if { $x1 >= $x2 || $y1 >= $y2 } {
    return ""
  }
  return $clipped
}

# Area covered by rectangles that may overlap, in database units squared
proc covered { rects } {
  set xs {}
  set ys {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    lappend xs $x1 $x2
    lappend ys $y1 $y2
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set total 0.0
  foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
    foreach y1 [lrange $ys 0 end-1] y2 [lrange $ys 1 end] {
      foreach rect $rects {
        lassign $rect rx1 ry1 rx2 ry2
        if { $rx1 <= $x1 && $x2 <= $rx2 && $ry1 <= $y1 && $y2 <= $ry2 } {
          set total [expr { $total + double($x2 - $x1) * double($y2 - $y1) }]
          break
        }
      }
    }
  }
  return $total
}

# Row height and site width of the core, in database units
proc core_grid {} {
  set rows [[ord::get_db_block] getRows]
  if { [llength $rows] == 0 } {
    stop "the layout has no rows"
  }
  set site [[lindex $rows 0] getSite]
  return [list [$site getHeight] [$site getWidth]]
}

proc rect_of { box } {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc box_of { object } {
  return [rect_of [$object getBBox]]
}

# Views for a DEF; a database carries its own
proc open_layout { path } {
  if { [file extension $path] eq ".odb" } {
    read_db $path
    return
  }
  set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_lef $kit_dir/sg13g2_sram/lef/$macro.lef
  }
  if { [info exists ::env(CHECK_MACRO_LEFS)] } {
    foreach lef $::env(CHECK_MACRO_LEFS) {
      if { ![file isfile $lef] } {
        stop "no LEF $lef"
      }
      read_lef $lef
    }
  }
  read_def $path
}

# Figures of one layout: {cell area, free area, cells placed, channel cell area} in um2
proc measure { label path } {
  if { [catch { open_layout $path } message] } {
    stop "$path not read: $message"
  }
  set block [ord::get_db_block]
  if { $block eq "NULL" || [llength [$block getInsts]] == 0 } {
    stop "$path holds no design"
  }
  set scale [expr { double([$block getDbUnitsPerMicron]) ** 2 }]
  set core [rect_of [$block getCoreArea]]
  set die [rect_of [$block getDieArea]]

  # Region measured: the partition's core, or the top's east arm under the notch. Its free area
  # leaves out macros with their halos and hard placement blockages.
  set region $core
  if { $::level eq "fantail_olc" } {
    set notch ""
    foreach obstruction [$block getObstructions] {
      set rect [box_of $obstruction]
      if { [lindex $rect 2] >= [lindex $die 2] && [lindex $rect 3] >= [lindex $die 3]
           && ($notch eq "" || [area $rect] > [area $notch]) } {
        set notch $rect
      }
    }
    foreach blockage [$block getBlockages] {
      set rect [box_of $blockage]
      if { [lindex $rect 2] >= [lindex $die 2] && [lindex $rect 3] >= [lindex $die 3]
           && ($notch eq "" || [area $rect] > [area $notch]) } {
        set notch $rect
      }
    }
    if { $notch eq "" } {
      stop "$path: nothing marks the notch in the north-east corner"
    }
    set region [clip [list [lindex $notch 0] [lindex $core 1] [lindex $core 2] [lindex $notch 1]] $core]
    if { $region eq "" } {
      stop "$path: the east arm is empty"
    }
  }

  # Taken: macros with their halos, hard placement blockages
  set taken {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    lassign [box_of $inst] x1 y1 x2 y2
    set halo [$inst getHalo]
    if { $halo ne "NULL" } {
      set x1 [expr { $x1 - [$halo xMin] }]
      set y1 [expr { $y1 - [$halo yMin] }]
      set x2 [expr { $x2 + [$halo xMax] }]
      set y2 [expr { $y2 + [$halo yMax] }]
    }
    set rect [clip [list $x1 $y1 $x2 $y2] $region]
    if { $rect ne "" } {
      lappend taken $rect
    }
  }
  foreach blockage [$block getBlockages] {
    if { [$blockage isSoft] } {
      continue
    }
    set rect [clip [box_of $blockage] $region]
    if { $rect ne "" } {
      lappend taken $rect
    }
  }
  set free [expr { ([area $region] - [covered $taken]) / $scale }]
  if { $free <= 0 } {
    stop "$path: no free area"
  }

  # Cells: every standard cell but fill and decap, at the top those whose centre is in the arm
  set cell_area 0.0
  set outside 0.0
  set placed 0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]] } {
      continue
    }
    incr cells
    set size [expr { double([$master getWidth]) * [$master getHeight] / $scale }]
    set inside 1
    if { [$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER} } {
      incr placed
      lassign [box_of $inst] x1 y1 x2 y2
      set x [expr { ($x1 + $x2) / 2 }]
      set y [expr { ($y1 + $y2) / 2 }]
      lassign $region rx1 ry1 rx2 ry2
      set inside [expr { $x >= $rx1 && $x < $rx2 && $y >= $ry1 && $y < $ry2 }]
    }
    if { $inside } {
      set cell_area [expr { $cell_area + $size }]
    } else {
      set outside [expr { $outside + $size }]
    }
  }
  return [list $cell_area $free $cells $placed $outside]
}

set where [expr { $level eq "olc_partition" ? "free core" : "east arm's free area" }]
lassign [measure $label $path] cell_area free cells placed outside
set utilization [expr { $cell_area / $free }]
puts "utilization of $level at $label ($path), cell area over the $where"
figure cells $cells
figure cells_placed $placed
figure cell_area_um2 [format %.1f $cell_area]
if { $level eq "fantail_olc" } {
  figure cell_area_outside_arm_um2 [format %.1f $outside]
}
figure free_area_um2 [format %.1f $free]
figure utilization [format %.3f $utilization]
set item "utilization $level $label"
if { [info exists ::env(CHECK_ITEM)] && $::env(CHECK_ITEM) ne "" } {
  set item $::env(CHECK_ITEM)
}
if { $level eq "olc_partition" && $start } {
  lassign [core_grid] row_height site_width
  lassign [rect_of [[ord::get_db_block] getCoreArea]] x1 y1 x2 y2
  set scale [expr { double([[ord::get_db_block] getDbUnitsPerMicron]) }]
  set rounding [expr { (0.5 * $row_height * ($x2 - $x1) + 0.5 * $site_width * ($y2 - $y1)) / ($scale * $scale) / $free }]
  figure start_limit [format %.4f [expr { $start_target + $rounding }]]
  set text [format "%.1f%% of the free core at the start, the specification's %g%%" [expr { 100 * $utilization }] [expr { 100 * $start_target }]]
  if { $utilization > $start_target + $rounding } {
    fail $item [format "%s: over by %.2f%%, beyond the %.2f%% that whole rows and sites allow" $text \
      [expr { 100 * ($utilization - $start_target) }] [expr { 100 * $rounding }]]
  } else {
    pass $item $text
  }
} else {
  pass $item [format "%.3f of the %s (reported, no target)" $utilization $where]
}
exit [expr { $failures > 0 }]
