# Hand-off timing view of a hardened block, one corner a session
# With several corners loaded the view takes the slow corner's clock-to-output at the fast one too,
# which would hide hold misses in the parent. The driving cells go, since the model would count the
# clock port's driver into every arc.

source flow/common/stage.tcl

if { [llength $corners] != 1 } {
  error "a timing view needs one corner, not $corners"
}
set corner [lindex $corners 0]

# Constraints with their sourced project files inlined and the driving cells left out
proc without_drivers { sdc } {
  set text {}
  set channel [open $sdc r]
  foreach line [split [read $channel] "\n"] {
    if { [regexp {^\s*source\s+(constraints/\S+)} $line -> file] } {
      lappend text {*}[without_drivers $file]
    } elseif { ![regexp {^\s*set_driving_cell\s} $line] } {
      lappend text $line
    }
  }
  close $channel
  return $text
}
set view_sdc $build_dir/views_$corner.sdc
set channel [open $view_sdc w]
puts $channel [join [without_drivers $::env(SDC)] "\n"]
close $channel
set ::env(SDC) $view_sdc

open_stage
load_parasitics

# The parent derates the model's arcs, so they are written underated
set_timing_derate -early 1.0
set_timing_derate -late 1.0

write_timing_model -corner $corner -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $::env(STAGE_OUTPUT)

report_checks -corner $corner -path_delay max -format end -group_path_count 5 > $report_dir/view_$corner.rpt
report_checks -corner $corner -path_delay min -format end -group_path_count 5 >> $report_dir/view_$corner.rpt
