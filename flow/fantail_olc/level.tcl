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

# Clock latency inside a partition from its timing view: the min and max clock tree path tables
proc clock_tree_paths { lib_file } {
  set channel [open $lib_file r]
  set text [read $channel]
  close $channel
  set templates [dict create scalar {0.0 1.0}]
  foreach {- name values} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\s*\("([^"]*)"\)} $text] {
    dict set templates $name [split $values ,]
  }
  set paths {}
  foreach {- kind template values} [regexp -all -inline {timing_type\s*:\s*(min|max)_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text] {
    set values [split $values ,]
    if { [llength $values] == 1 } {
      lappend values [lindex $values 0]
    }
    dict set paths $kind [list [dict get $templates $template] $values]
  }
  if { [dict size $paths] != 2 } {
    error "no min and max clock tree paths in $lib_file"
  }
  return $paths
}

proc table_at { table slew } {
  lassign $table slews values
  set last [expr { [llength $slews] - 2 }]
  for {set i 0} {$i < $last && $slew > [lindex $slews $i+1]} {incr i} {}
  set x0 [lindex $slews $i]
  set x1 [lindex $slews $i+1]
  set share [expr { min(1.0, max(0.0, ($slew - $x0) / ($x1 - $x0))) }]
  return [expr { [lindex $values $i] + $share * ([lindex $values $i+1] - [lindex $values $i]) }]
}

# Arrivals of the sample clock at the partition pins, the partitions' mean register latency
# (pin arrival plus the view's own tree) and the top's register and SRAM clock pins, on the
# parasitics loaded. The views are written without derates, so their tree takes the late one here.
proc latencies {} {
  global partition_paths
  set partition {}
  set pins {}
  foreach name {u_part0 u_part1 u_part2 u_part3} {
    set pin [get_pins $name/$::pins(clock)]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    set inside [expr { $::tree(view_late_derate) * ([table_at [dict get $partition_paths min] $slew] + [table_at [dict get $partition_paths max] $slew]) / 2 }]
    lappend pins $arrival
    lappend partition [expr { $arrival + $inside }]
  }
  set top {}
  foreach pin [all_registers -clock [get_clocks $::pins(clock)] -clock_pins] {
    if { [string match u_part* [get_full_name $pin]] } {
      continue
    }
    lappend top [get_property $pin arrival_max_rise]
  }
  return [list $pins $partition $top]
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

