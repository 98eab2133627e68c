# Timing of the paths that ECO 2 made, on the final layout with its extracted wires: setup at the
# slow corner and hold at the fast corner, with the level's constraints (on-chip variation and
# uncertainty), in the functional and the shift mode. Each path into and out of the change's
# registers, and into the read-data registers whose next value the change rewired, is reported with
# its slack, and the registers' clock arrival against the leaf's other sinks.
#
# One mode a session (ECO2_MODE, func or shift, with SDC set to its constraints). Writes ECO2_PATHS
# (a table: mode, corner, check, endpoint, startpoint, slack in ns) and the full paths into the
# change's registers beside it; fails if a path is missing or its slack negative.

source flow/common/stage.tcl
set corners {slow fast}
read_views
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1

set registers {}
set channel [open $build_dir/eco2_spares.tsv r]
foreach line [split [read $channel] \n] {
  if { [regexp {^(\S+)\t(\S+)\tsg13g2_sdfrbpq} $line -> gate inst] } {
    lappend registers $inst
  }
}
close $channel
if { [llength $registers] != 2 } {
  error "[llength $registers] change registers in $build_dir/eco2_spares.tsv, 2 expected"
}
set rewired {u_register_file.access_rdata\[0\]$_DFFE_PP_ u_register_file.access_rdata\[2\]$_DFFE_PP_}

set table {}
set worst {}
set mode $::env(ECO2_MODE)
set path_report [open [file rootname $::env(ECO2_PATHS)].rpt w]
foreach mode [list $mode] {
  read_constraints
  set_propagated_clock [all_clocks]
  read_spef -corner slow $report_dir/slow.spef
  read_spef -corner fast $report_dir/fast.spef
  foreach { corner check } { slow max fast min } {
    set groups [list]
    foreach inst [concat $registers $rewired] {
      lappend groups to [get_pins $inst/D]
      lappend groups to [get_pins $inst/SCD]
    }
    foreach inst $registers {
      lappend groups from [get_pins $inst/CLK]
    }
    foreach { direction path_pins } $groups {
      set paths [find_timing_paths -$direction $path_pins -path_delay $check -corner $corner -group_path_count 1]
      if { [llength $paths] == 0 } {
        # A scan-data pin is unconstrained in the functional mode (scan_en held at 0)
        if { [string match */SCD [get_full_name $path_pins]] && $mode eq "func" } {
          continue
        }
        error "no $check path $direction [get_full_name $path_pins] in $mode at $corner"
      }
      foreach path $paths {
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        lappend table [list $mode $corner [expr { $check eq "max" ? "setup" : "hold" }] $end $start [format %.3f $slack]]
      }
    }
    puts $path_report "== $mode $corner [expr { $check eq "max" ? "setup" : "hold" }]"
    foreach inst $registers {
      with_output_to_variable text { report_checks -to [get_pins $inst/D] -path_delay $check -corner $corner -format full_clock_expanded -digits 3 }
      puts $path_report $text
    }
  }
}
close $path_report

set channel [open $::env(ECO2_PATHS) w]
puts $channel "# mode\tcorner\tcheck\tendpoint\tstartpoint\tslack_ns"
foreach row [lsort -unique $table] {
  puts $channel [join $row \t]
}
close $channel
foreach row $table {
  if { [lindex $row 5] < 0 } {
    error "negative slack: $row"
  }
}
puts "[llength $table] paths, none negative"
