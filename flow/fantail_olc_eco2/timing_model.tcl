# Hand-off timing view of the ECO 2 top, one corner a session: release 1.2's script
# (flow/fantail_olc_spares/timing_model.tcl), but that every output that drives no load is left out
# of the annotation count: those of the unused spares, of the two cells whose loads ECO 2 moved to a
# spare and of a tie whose inputs all went to ECO 2 (build/fantail_olc_eco2/eco2_open_outputs.txt)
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
set open_outputs 0
set open_names [dict create]
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    # An output on no net, or on a net with no load (a tie whose inputs all went to ECO 2)
    set net [$iterm getNet]
    set loaded 0
    if { $net ne "NULL" && [llength [$net getBTerms]] > 0 } {
      set loaded 1
    } elseif { $net ne "NULL" } {
      foreach other [$net getITerms] {
        if { [$other isInputSignal] } {
          set loaded 1
          break
        }
      }
    }
    if { !$loaded } {
      incr open_outputs
      dict set open_names [$inst getName] 1
    }
  }
}
set listed 0
foreach line [split $annotation "\n"] {
  if { [regexp {^\s*(\S+)/(\S+)\s*$} $line -> inst pin] && [dict exists $open_names $inst] } {
    incr listed
  }
}
puts "$bare unannotated drivers, $open_outputs open outputs, $listed of their pins listed"
if { $bare - $open_outputs + $partial > 0 || $listed != $open_outputs } {
  error "$spef leaves [expr { $bare - $open_outputs }] drivers without parasitics, besides $open_outputs open outputs ($listed listed), and $partial in part"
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
