# Top-level additions to the stage set-up

# Partition abstract beside the kit's views
rename read_views read_kit_views

proc read_views {} {
  read_kit_views
  read_lef $::env(PARTITION_LEF)
  foreach corner {slow fast} {
    set lib $::env(PARTITION_LIB_[string toupper $corner])
    if { [file exists $lib] } {
      read_liberty -corner $corner $lib
    } else {
      puts "WARNING: no $corner timing view of the partition ($lib); paths through the partitions are not timed"
    }
  }
}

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
