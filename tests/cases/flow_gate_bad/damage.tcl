# The final gate on a damaged copy of a final database: every item must fail

source flow/common/stage.tcl
source flow/common/gate_items.tcl

read_views
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1

# A new output port on an inner net, which no constraint names: the first cell from the hundredth on
# whose output is on a net (a database read from DEF puts fill and spare cells, with no output net,
# in other places)
set port NULL
foreach inst [lrange [[block] getInsts] 100 end] {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      set port [odb::dbBTerm_create [$iterm getNet] gate_bad_output]
      $port setIoType OUTPUT
      break
    }
  }
  if { $port ne "NULL" } {
    break
  }
}

# A cell without power, a net without wires, a macro off the grid
foreach iterm [[lindex [[block] getInsts] 200] getITerms] {
  if { [[$iterm getMTerm] getSigType] eq "POWER" } {
    $iterm disconnect
  }
}
foreach net [[block] getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getITerms]] > 1 } {
    odb::dbWire_destroy [$net getWire]
    break
  }
}
foreach inst [[block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr { $x + 1 }] $y
    break
  }
}

sta::redirect_string_begin
read_constraints
read_sdc tests/cases/flow_gate_bad/damage.sdc
set messages [sta::redirect_string_end]
puts $messages
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build_dir/final_$corner.spef
}

gate_constraints $messages
gate_endpoints
gate_macros
gate_supplies
gate_routes
gate_router tests/cases/flow_gate_bad
gate_slack $level tests/cases/flow_gate_bad/pending

gate_verdict /dev/null
