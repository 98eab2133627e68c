# Scripted fixes on the routed top: the clock balance on extracted wires, then setup and hold
# repair, with incremental routes

source flow/common/stage.tcl
source flow/fantail_olc/level.tcl
open_stage

set_routing
foreach port $scan(control_ports) {
  unset_case_analysis [get_ports $port]
}
load_parasitics

# Clock balance
# The tree stage balances the top's sinks against the partitions on placement estimates, which are
# off by up to a tenth of a nanosecond. Extracted, the sinks' spread is centred on the partitions'
# mean register latency when the top is early by more than half a balance step. A buffer's delay
# is about twice that step at the slow corner, so the choice takes the smallest offset of a smaller
# size of the branch end or of the branch buffer that feeds it, or one cell ahead of the branch end.
set partition_paths [clock_tree_paths [lindex $::env(BLOCK_LIBS_SLOW) 0]]
proc offset {} {
  lassign [latencies] pins partition top
  set mean [mean $partition]
  return [list [expr { $mean - ([tcl::mathfunc::min {*}$top] + [tcl::mathfunc::max {*}$top]) / 2 }] \
    [expr { max($mean - [tcl::mathfunc::min {*}$top], [tcl::mathfunc::max {*}$top] - $mean) }]]
}
lassign [offset] shift_before offset_before
set branch_end [[block] findInst branch_[expr { [llength [lsearch -all -glob [lmap inst [[block] getInsts] { $inst getName }] branch_*]] - 1 }]]
set feed [[$branch_end findITerm A] getNet]
set branch_feed [[lindex [lmap iterm [$feed getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }] 0] getInst]
set balance_change ""
set offset_after $offset_before

set setup_before [worst_slack -corner slow -max]
set hold_before [worst_slack -corner fast -min]
set changed 0
if { $setup_before < 0 || $hold_before < 0 || $shift_before > $tree(balance_step) / 2 } {
  set changed 1
  remove_fillers
  global_route -start_incremental

  if { $shift_before > $tree(balance_step) / 2 } {
    # The trunk's cells and nets are held against repair, and let go for these trials
    foreach object [list $branch_end $branch_feed $feed] {
      $object setDoNotTouch 0
    }
    set best [list "" $offset_before]
    foreach inst [list $branch_end $branch_feed] {
      set master [$inst getMaster]
      foreach cell $tree(branch_sizes) {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        set result [lindex [offset] 1]
        if { $result < [lindex $best 1] } {
          set best [list "[$inst getName] $cell" $result]
        }
      }
      $inst swapMaster $master
    }
    lassign [$branch_end getLocation] x y
    insert_buffer -buffer_cell [lindex $tree(balance_cells) 0] -load_pins [list [$branch_end getName]/A] \
      -location [list [microns $x] [microns $y]] -buffer_name clock_balance -net_name smp_clk_balance
    set inst [lindex [lmap candidate [[block] getInsts] { expr { [string match clock_balance* [$candidate getName]] ? $candidate : [continue] } }] 0]
    foreach cell $tree(balance_cells) {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      set result [lindex [offset] 1]
      if { $result < [lindex $best 1] } {
        set best [list "[$inst getName] $cell" $result]
      }
    }
    lassign $best balance_change offset_after

    # Only the best change stays
    set output [[$inst findITerm X] getNet]
    if { [lindex $balance_change 0] eq [$inst getName] } {
      $inst swapMaster [[ord::get_db] findMaster [lindex $balance_change 1]]
      $inst setDoNotTouch 1
      $output setSigType CLOCK
      $output setDoNotTouch 1
    } else {
      [$branch_end findITerm A] disconnect
      [$branch_end findITerm A] connect $feed
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      if { $balance_change ne "" } {
        lassign $balance_change name cell
        [[block] findInst $name] swapMaster [[ord::get_db] findMaster $cell]
      }
    }
    foreach object [list $branch_end $branch_feed $feed] {
      $object setDoNotTouch 1
    }
  }

  repair_timing -setup
  repair_timing -hold -hold_margin $eco(hold_margin)
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $route(end_iteration)
  filler_placement $route(fill_cells)
  connect_supplies
  check_placement -verbose
  load_parasitics
}
lassign [offset] shift_after offset_after

write_figures $report_dir/eco.txt [list \
  changed $changed \
  clock_offset_before_ns [format %.3f $offset_before] \
  clock_balance_change [list $balance_change] \
  clock_offset_after_ns [format %.3f $offset_after] \
  setup_wns_before_ns [format %.3f $setup_before] \
  hold_wns_before_ns [format %.3f $hold_before] \
  setup_wns_after_ns [format %.3f [worst_slack -corner slow -max]] \
  hold_wns_after_ns [format %.3f [worst_slack -corner fast -min]]]

save_stage
