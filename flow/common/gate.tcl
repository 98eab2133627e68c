# Final gate: constraints, macros, supplies, routes and slack of the final database
#
# Each item prints PASS or FAIL; a failure stops the stage. Negative slack passes only where
# signoff/pending lists the level's slack item as open.

source flow/common/stage.tcl
source flow/common/gate_items.tcl

read_views
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1

# Constraints read under capture, so that a line matching nothing is seen
sta::redirect_string_begin
set sdc_error [catch { read_constraints } sdc_result]
set sdc_messages [sta::redirect_string_end]
puts $sdc_messages
if { $sdc_error } {
  error "constraints not read: $sdc_result"
}
set_propagated_clock [all_clocks]
# Extracted parasitics of each corner, by default the final stage's; GATE_SPEF names them with %s for the corner
set spef_pattern $build_dir/final_%s.spef
if { [info exists ::env(GATE_SPEF)] } {
  set spef_pattern $::env(GATE_SPEF)
}
foreach corner $corners {
  set spef [format $spef_pattern $corner]
  if { ![file exists $spef] } {
    error "cannot run: no parasitics $spef"
  }
  read_spef -corner $corner $spef
}

gate_constraints $sdc_messages
gate_endpoints
gate_macros
gate_supplies
gate_routes
gate_router $report_dir
gate_slack $level $::env(GATE_PENDING)

gate_verdict $report_dir/gate.txt
