# Hand-off timing view of the spared top, one corner a session: release 1.1's script
# (flow/fantail_olc/timing_model.tcl), but that the open outputs of spare cells, which drive no net
# and so carry no parasitics, are left out of the annotation count
# As for the partition, the session loads one corner and leaves out the driving cells. The top reads
# the final report's SPEF of the corner rather than extracting again, so that the view and the handed
# over parasitics are the same, and the partitions through their views of the same corner.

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

# Final parasitics of this corner
set spef $::env(VIEW_SPEF)
if { ![file isfile $spef] } {
  error "no parasitics $spef for the $corner view"
}
read_spef -corner $corner $spef
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> bare]
     || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
  error "no annotation counts in: $annotation"
}
source flow/spares/common.tcl
set open_spare_outputs 0
foreach inst [[block] getInsts] {
  if { [string match $spare(prefix)* [$inst getName]] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] eq "NULL" } {
        incr open_spare_outputs
      }
    }
  }
}
set listed 0
foreach line [split $annotation "\n"] {
  if { [regexp {^\s*(\S+)/(\S+)\s*$} $line -> inst pin] && [string match $spare(prefix)* $inst] } {
    incr listed
  }
}
puts "$bare unannotated drivers, $open_spare_outputs open spare outputs, $listed spare pins listed"
if { $bare - $open_spare_outputs + $partial > 0 || $listed != $open_spare_outputs } {
  error "$spef leaves [expr { $bare - $open_spare_outputs }] drivers without parasitics, besides $open_spare_outputs open spare outputs ($listed listed), and $partial in part"
}

# The parent derates the model's arcs, so they are written underated
set_timing_derate -early 1.0
set_timing_derate -late 1.0

write_timing_model -corner $corner -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $::env(STAGE_OUTPUT)

# Annotation, the worst interface paths and the clock latencies behind the view
with_output_to_variable latency { report_clock_latency -corner $corner -include_internal_latency -digits 3 }
set view_report $report_dir/view_$corner.rpt
set channel [open $view_report w]
puts $channel "parasitics $spef\n$annotation\n$latency"
close $channel
report_checks -corner $corner -path_delay max -format end -group_path_count 5 >> $view_report
report_checks -corner $corner -path_delay min -format end -group_path_count 5 >> $view_report
