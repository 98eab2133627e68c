# SRAM placement: coefficients along the south edge, dumps along the west part of the north edge

source flow/common/stage.tcl
open_stage

# Edge of a master that holds its signal pins, in R0
proc pin_edge { master } {
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set sum [expr { $sum + [$box yMin] + [$box yMax] }]
        incr count 2
      }
    }
  }
  if { [expr { $sum / $count }] < [$master getHeight] / 2 } {
    return south
  }
  return north
}

# Orientation that turns the pins to the given edge
proc facing { master edge } {
  if { [pin_edge $master] eq $edge } {
    return R0
  }
  return MX
}

proc instances_of { master_name } {
  set found {}
  foreach inst [[block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found $inst
    }
  }
  if { [llength $found] == 0 } {
    error "no instance of $master_name"
  }
  return [lsort -command compare_names $found]
}

proc compare_names { a b } {
  return [string compare [$a getName] [$b getName]]
}

proc place { inst x y orient } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set core [[block] getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set halo_pin $macros(halo_pin_side)
set halo_other $macros(halo_other_side)

# Coefficient SRAM, pins up
set coefficient [instances_of $macros(coefficient)]
if { [llength $coefficient] != 1 } {
  error "expected one coefficient SRAM, found [llength $coefficient]"
}
set master [$coefficient getMaster]
place $coefficient $core_left $core_bottom [facing $master north]

# Dump SRAMs side by side, pins down
set x $core_left
foreach inst [instances_of $macros(dump)] {
  set master [$inst getMaster]
  set y [expr { $core_top - [microns [$master getHeight]] }]
  place $inst $x $y [facing $master south]
  set x [expr { $x + [microns [$master getWidth]] + 2 * $halo_other }]
}

# Halos, wider on the pin side, kept free of cells
set rows_cut {}
foreach inst [[block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set left [expr { max([microns [$box xMin]] - $halo_other, $core_left) }]
  set right [expr { min([microns [$box xMax]] + $halo_other, $core_right) }]
  set bottom [expr { [microns [$box yMin]] - $halo_other }]
  set top [expr { [microns [$box yMax]] + $halo_other }]
  set orient [$inst getOrient]
  set edge [pin_edge [$inst getMaster]]
  if { ($edge eq "south") == ($orient eq "R0") } {
    set bottom [expr { [microns [$box yMin]] - $halo_pin }]
  } else {
    set top [expr { [microns [$box yMax]] + $halo_pin }]
  }
  set bottom [expr { max($bottom, $core_bottom) }]
  set top [expr { min($top, $core_top) }]
  odb::dbBlockage_create [block] [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]
}
cut_rows -halo_width_x $halo_other -halo_width_y $halo_other

# Macro report
set lines {}
foreach inst [[block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend lines [$inst getName] [format "%s %s at %.2f %.2f" [[$inst getMaster] getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
  }
}
write_figures $report_dir/macros.txt $lines

save_stage
