# Boxes of room for the spare groups: one of spare(room) at each point of the spare grid and at each
# point of spare(room_points), inside the core, on the site and row grid, in database units
# {x0 y0 x1 y1}
proc spare_room_boxes {} {
  global spare
  lassign $spare(room) width height
  lassign $spare(pitch) pitch_x pitch_y
  lassign $spare(origin) origin_x origin_y
  set core [[block] getCoreArea]
  set row [lindex [[block] getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set half_width [expr { [dbu $width] / 2 }]
  set half_height [expr { [dbu $height] / 2 }]
  set points {}
  for { set y [dbu $origin_y] } { $y < [$core yMax] } { set y [expr { $y + [dbu $pitch_y] }] } {
    for { set x [dbu $origin_x] } { $x < [$core xMax] } { set x [expr { $x + [dbu $pitch_x] }] } {
      lappend points [list $x $y]
    }
  }
  foreach {x y} $spare(room_points) {
    lappend points [list [dbu $x] [dbu $y]]
  }
  set boxes {}
  foreach point $points {
    lassign $point x y
    set x0 [expr { [$core xMin] + (($x - $half_width - [$core xMin]) / $site_width) * $site_width }]
    set y0 [expr { [$core yMin] + round(double($y - $half_height - [$core yMin]) / $row_height) * $row_height }]
    set x1 [expr { $x0 + [dbu $width] }]
    set y1 [expr { $y0 + [dbu $height] }]
    if { $x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax] } {
      continue
    }
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  return $boxes
}
