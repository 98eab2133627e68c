# Timing of the paths that ECO 3 made or moved, on the final layout with its extracted wires: setup
# (and recovery) at the slow corner and hold (and removal) at the fast corner, with the level's
# constraints (on-chip variation and uncertainty), in the functional or the shift mode. Each path into
# the settings' path ends (eco3(path_ends): the rewired read-data registers, the sample-ready
# synchronizer's first flop and the reset pins that moved) is reported with its slack.
#
# One mode a session (ECO3_MODE, func or shift, with SDC set to its constraints). Writes ECO3_PATHS
# (a table: mode, corner, check, endpoint, startpoint, slack in ns) and the full paths beside it; fails
# if a path is missing or its slack negative. With ECO3_BEFORE set it measures the base, on which a
# path that the change makes is recorded as missing.

source flow/common/stage.tcl
set corners {slow fast}
read_views
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1

set table {}
set mode $::env(ECO3_MODE)
set path_report [open [file rootname $::env(ECO3_PATHS)].rpt w]
read_constraints
set_propagated_clock [all_clocks]
read_spef -corner slow $report_dir/slow.spef
read_spef -corner fast $report_dir/fast.spef
foreach { corner check } { slow max fast min } {
  puts $path_report "== $mode $corner [expr { $check eq "max" ? "setup" : "hold" }]"
  foreach { inst pin checks } $eco3(path_ends) {
    set kind [expr { $check eq "max" ? "setup" : "hold" }]
    if { $kind ni $checks && "$kind/$mode" ni $checks } {
      continue
    }
    set end_pin [get_pins [string map {[ \\[ ] \\]} $inst]/$pin]
    if { [llength $end_pin] != 1 } {
      error "no pin $inst/$pin"
    }
    set paths [find_timing_paths -to $end_pin -path_delay $check -corner $corner -group_path_count 1]
    if { [llength $paths] == 0 } {
      # On the base (ECO3_BEFORE set), a pin that the change gives its first path has none yet
      if { [info exists ::env(ECO3_BEFORE)] && $::env(ECO3_BEFORE) ne "" } {
        lappend table [list $mode $corner [expr { $check eq "max" ? "setup" : "hold" }] "$inst/$pin" - -]
        continue
      }
      error "no $check path to $inst/$pin in $mode at $corner"
    }
    foreach path $paths {
      set slack [get_property $path slack]
      set start [get_full_name [get_property $path startpoint]]
      lappend table [list $mode $corner [expr { $check eq "max" ? "setup" : "hold" }] "$inst/$pin" $start [format %.3f $slack]]
    }
    with_output_to_variable text { report_checks -to $end_pin -path_delay $check -corner $corner -format full_clock_expanded -digits 3 }
    puts $path_report $text
  }
}
close $path_report

set channel [open $::env(ECO3_PATHS) w]
puts $channel "# mode\tcorner\tcheck\tendpoint\tstartpoint\tslack_ns"
foreach row $table {
  puts $channel [join $row \t]
}
close $channel
foreach row $table {
  if { [lindex $row 5] ne "-" && [lindex $row 5] < 0 } {
    error "negative slack: $row"
  }
}
puts "[llength $table] paths, none negative"
