# Top-level additions to the stage set-up

# Lower-left corner of the notch in database units, from its TopMetal2 obstruction
proc notch_corner {} {
  foreach obstruction [[block] getObstructions] {
    set box [$obstruction getBBox]
    if { [[$box getTechLayer] getName] eq "TopMetal2" } {
      return [list [$box xMin] [$box yMin]]
    }
  }
  error "no notch obstruction on TopMetal2"
}

# Largest multiple of a step not above a value
proc snap { value step } {
  return [expr { floor($value / $step + 1e-6) * $step }]
}

# Heights of the trunk buffers in the vertical channel, the first at the foot and the rest evenly
# spaced below the grid centre, each on a row boundary
proc trunk_stops { centre_y row_height } {
  set stops {}
  for {set index 0} {$index < $::tree(trunk_stages)} {incr index} {
    set y [expr { $index * $centre_y / $::tree(trunk_stages) }]
    lappend stops [expr { 2 * $row_height * round($y / (2 * $row_height)) }]
  }
  return $stops
}
