# Constraints of one mode for the hand-off: the mode's SDC read on the level's final database and
# written out as plain SDC, with the port budgets resolved against the built clock tree. The flow's
# on-chip-variation derates are taken off again, since the chip applies its own.

source flow/common/stage.tcl

set ::env(SDC) $::env(MODE_SDC)
open_stage
unset_timing_derate

write_sdc -no_timestamp $::env(STAGE_OUTPUT)

# The written file must hold the mode's clocks
set channel [open $::env(STAGE_OUTPUT) r]
set text [read $channel]
close $channel
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
foreach clock $clocks {
  if { ![regexp "create_clock \[^\n\]*-name $clock\\M" $text] } {
    error "clock $clock is missing from $::env(STAGE_OUTPUT)"
  }
}
puts "mode constraints $::env(MODE_SDC) written to $::env(STAGE_OUTPUT) with clocks $clocks"
