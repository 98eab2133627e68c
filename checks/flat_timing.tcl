# Flat setup and hold of the top with every partition copy, one mode a run

source checks/flat_design.tcl

need_env flat-timing {CHECK_MODE CHECK_CORNERS}
set mode $::env(CHECK_MODE)
set corners $::env(CHECK_CORNERS)
load_flat "flat-timing $mode" $corners
read_mode "flat-timing $mode" $mode

proc worst_end { corner delay } {
  set ends [find_timing_paths -path_delay $delay -scene $corner -group_path_count 1 -sort_by_slack]
  if { [llength $ends] == 0 } {
    stop "flat-timing $::mode" "no $delay path at $corner"
  }
  set end [lindex $ends 0]
  return [list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

foreach corner $corners {
  foreach {check delay} {setup max hold min} {
    lassign [worst_end $corner $delay] slack from to
    set item "flat-timing $mode $corner $check"
    set text [format "worst slack %.3f ns, %s to %s" $slack $from $to]
    if { $slack < 0 } {
      fail $item $text
    } else {
      pass $item $text
    }
  }
}
exit [expr { $failures > 0 }]
