# Partition outline of release 1.3, and the utilization that the 150 MHz netlist gives in it

source flow/common/stage.tcl
source flow/lp/spare_room_boxes.tcl
open_stage

# Synthesis buffers, rebuilt by placement and repair
if { $floorplan(remove_synthesis_buffers) } {
  remove_buffers
}

# Tie cells, counted in the starting area. Each tie drives up to floorplan(tie_loads) constant pins,
# taken in the order of their cells' names so that the bits of one register share a tie; a tie on a
# port stays as synthesis made it, for the scan stitch to remove.
set tie_count 0
foreach tie_pin $kit(tie_pins) {
  lassign [split $tie_pin /] tie_name tie_output
  set tie_master [[ord::get_db] findMaster $tie_name]
  set loads {}
  foreach inst [[block] getInsts] {
    if { [[$inst getMaster] getName] ne $tie_name } {
      continue
    }
    set net [[$inst findITerm $tie_output] getNet]
    if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm getInst] ne $inst } {
        lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set loads [lsort -index 0 $loads]
  for { set first 0 } { $first < [llength $loads] } { incr first $floorplan(tie_loads) } {
    set tie [odb::dbInst_create [block] $tie_master "tie_${tie_count}"]
    set net [odb::dbNet_create [block] "tie_${tie_count}_net"]
    [$tie findITerm $tie_output] connect $net
    foreach load [lrange $loads $first [expr { $first + $floorplan(tie_loads) - 1 }]] {
      [lindex $load 1] connect $net
    }
    incr tie_count
  }
}

# Cell area at the start, macros apart, with every flop counted as its scan twin
set cell_area 0.0
set synthesized_area 0.0
set macro_keepout 0.0
set halo_pin $macros(halo_pin_side)
set halo_other $macros(halo_other_side)
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  if { [$master isBlock] } {
    # Each SRAM lies on a core edge, so its back and one end keep no halo inside the core
    set macro_keepout [expr { $macro_keepout + ($width + $halo_other) * ($height + $halo_pin) }]
    continue
  }
  set synthesized_area [expr { $synthesized_area + $width * $height }]
  if { [dict exists $scan(map) [$master getName]] } {
    set master [[ord::get_db] findMaster [dict get $scan(map) [$master getName]]]
    set width [microns [$master getWidth]]
  }
  set cell_area [expr { $cell_area + $width * $height }]
}

# Core rectangle of release 1.3
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $kit(site)]
  if { $site ne "NULL" } {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set die_width $floorplan(die_width)
set die_height $floorplan(die_height)
set core_width $floorplan(core_width)
set core_height $floorplan(core_height)
set margin_x [expr { $site_width * ceil($floorplan(core_margin) / $site_width) }]
set margin_y [expr { $row_height * ceil($floorplan(core_margin) / $row_height) }]
if { abs($core_width + 2 * $margin_x - $die_width) > 0.001 || abs($core_height + 2 * $margin_y - $die_height) > 0.001 } {
  error "core [format %.2f $core_width] x [format %.2f $core_height] um with margins does not fill the die"
}
set core_area [expr { $core_width * $core_height }]
initialize_floorplan -site $kit(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]

# Room for the spare groups, given back before the spare stage. Metal2 stays clear over it too,
# since the groups' tie wires may use only Metal1 and Metal2.
set room_layer [[[ord::get_db] getTech] findLayer $spare(room_layer)]
foreach box [spare_room_boxes] {
  lassign $box x0 y0 x1 y1
  odb::dbBlockage_create [block] $x0 $y0 $x1 $y1
  odb::dbObstruction_create [block] $room_layer $x0 $y0 $x1 $y1
}

# Tracks
foreach {layer x_pitch y_pitch} $kit(tracks) {
  set offset 0.0
  if { [dict exists $kit(track_offsets) $layer] } {
    set offset [dict get $kit(track_offsets) $layer]
  }
  make_tracks $layer -x_offset $offset -x_pitch $x_pitch -y_offset $offset -y_pitch $y_pitch
}

write_figures $report_dir/floorplan.txt [list \
  synthesized_area_um2 [format %.1f $synthesized_area] \
  with_scan_area_um2 [format %.1f $cell_area] \
  macro_keepout_um2 [format %.1f $macro_keepout] \
  core_width_um [format %.2f $core_width] \
  core_height_um [format %.2f $core_height] \
  die_width_um [format %.2f $die_width] \
  die_height_um [format %.2f $die_height] \
  die_area_mm2 [format %.4f [expr { $die_width * $die_height / 1e6 }]] \
  tie_cells $tie_count \
  utilization_start [format %.3f [expr { $cell_area / ($core_area - $macro_keepout) }]]]

save_stage
