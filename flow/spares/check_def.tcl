# Design-rule check of a spliced routed DEF (SPARE_DEF) in a session of its own; writes the
# violations to SPARE_DRC and, where there are none, the layout as the stage's database
# (STAGE_OUTPUT), with the marks that later stages read.

source flow/common/stage.tcl
read_views
read_def $::env(SPARE_DEF)
drt::check_drc -output_file $::env(SPARE_DRC)
set channel [open $::env(SPARE_DRC) r]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "spliced layout: $violations violations"
if { $violations == 0 } {
  mark_stage clock_tree_built
  mark_stage routed
  save_stage
}
