# Functional ECO on the released routed database: the changed points' cones from the patched
# netlist, placed in free sites beside the logic that they serve, routed incrementally

source flow/common/stage.tcl
source flow/eco/sites.tcl
open_stage

set_routing
global_route -start_incremental

# Netlist change
set libraries {}
foreach corner_lib [list $kit(cell_lib,slow)] {
  lappend libraries $corner_lib
}
foreach macro $::env(MACROS) {
  lappend libraries $::kit_dir/sg13g2_sram/lib/${macro}_$kit(macro_corner,slow).lib
}
foreach lib [block_views LIBS_SLOW] {
  lappend libraries $lib
}
set patch $build_dir/cones.tcl
set netlist $build_dir/base.v
write_verilog $netlist
exec python3 flow/eco/cones.py $netlist $::env(ECO_NETLIST) $::env(ECO_POINTS) {*}$libraries > $patch
source $patch

proc net_named { name } {
  set net [[block] findNet $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [block] $name]
  }
  return $net
}

set touched_nets {}
set added {}
foreach entry $eco_cells {
  lassign $entry name cell connections source
  set master [[ord::get_db] findMaster $cell]
  if { $master eq "NULL" } {
    error "no master $cell for $name"
  }
  set inst [odb::dbInst_create [block] $master $name]
  lappend added $inst
  foreach {pin net_name} $connections {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" } {
      error "no pin $pin on $name ($cell)"
    }
    set net [net_named $net_name]
    $iterm connect $net
    lappend touched_nets $net_name
  }
}

# Points moved to their new cones; the old drivers are swept below
set old_nets {}
foreach entry $eco_moves {
  lassign $entry kind name pin net_name
  if { $kind ne "pin" } {
    error "point kind $kind is not handled"
  }
  set inst [[block] findInst $name]
  if { $inst eq "NULL" } {
    error "no instance $name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    lappend old_nets [$old getName]
    $iterm disconnect
  }
  $iterm connect [net_named $net_name]
  lappend touched_nets $net_name
}

# Logic that drives nothing any more, with the antenna diodes on its nets
proc loads { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isInputSignal] && [$master getName] ne $::eco(antenna_cell) } {
      incr count
    }
  }
  return $count
}

proc sweep { queue } {
  global removed touched_nets eco
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net_name]
    set net [[block] findNet $net_name]
    if { $net eq "NULL" || [loads $net] > 0 || [$net isSpecial] || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers [$iterm getInst]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] getName] eq $eco(antenna_cell) } {
        lappend removed [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
      }
    }
    foreach inst $drivers {
      set master [$inst getMaster]
      if { [$master isBlock] || [$master isSequential] } {
        continue
      }
      set outputs 0
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0 } {
          incr outputs
        }
      }
      if { $outputs > 0 } {
        continue
      }
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if { $input ne "NULL" && [$iterm isInputSignal] && ![$input isSpecial] } {
          lappend queue [$input getName]
          lappend touched_nets [$input getName]
        }
      }
      lappend removed [list [$inst getName] [$master getName]]
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

set removed {}
sweep $old_nets

# Registers that the patch removes: their scan input passes on to their scan loads, and their
# input logic is swept in turn
set chains [open $::env(ECO_BASE_BUILD)/scan_chains.txt r]
set chain_lines [split [string trimright [read $chains] \n] \n]
close $chains
set queue {}
foreach name $eco_removed_registers {
  set inst [[block] findInst $name]
  if { $inst eq "NULL" } {
    error "no register $name"
  }
  set q_net [[$inst findITerm [dict get $scan(pins) output]] getNet]
  set scan_net [[$inst findITerm [dict get $scan(pins) data]] getNet]
  foreach iterm [$q_net getITerms] {
    set load [$iterm getInst]
    if { $load eq $inst } {
      continue
    }
    if { [[$load getMaster] getName] eq $eco(antenna_cell) } {
      lappend removed [list [$load getName] [[$load getMaster] getName]]
      odb::dbInst_destroy $load
      continue
    }
    if { [$iterm getMTerm] ne [[$load getMaster] findMTerm [dict get $scan(pins) data]] } {
      error "removed register $name still drives [$load getName]/[[$iterm getMTerm] getName]"
    }
    $iterm disconnect
    $iterm connect $scan_net
  }
  foreach bterm [$q_net getBTerms] {
    $bterm disconnect
    $bterm connect $scan_net
  }
  lappend touched_nets [$scan_net getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && $net ne $q_net } {
      lappend queue [$net getName]
      lappend touched_nets [$net getName]
    }
  }
  lappend removed [list $name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $q_net

  # The chain loses the register
  set escaped [string map {[ \\[ ] \\]} $name]
  set index [lsearch -exact $chain_lines "  $escaped"]
  if { $index < 0 } {
    error "register $name is in no scan chain"
  }
  set chain_lines [lreplace $chain_lines $index $index]
  for { set header [expr { $index - 1 }] } { ![string match "chain *" [lindex $chain_lines $header]] } { incr header -1 } {}
  set words [lindex $chain_lines $header]
  set chain_lines [lreplace $chain_lines $header $header [lreplace $words end end [expr { [lindex $words end] - 1 }]]]
}
sweep $queue
set chains [open $build_dir/scan_chains.txt w]
puts $chains [join $chain_lines \n]
close $chains

# Each new cell's target is the mean of the cells that it connects to: the drivers of its inputs
# and the loads of its output. Targets of new cells settle over a few rounds, starting from their
# placed neighbours alone, and each cell then takes the free place nearest its target.
proc neighbours { inst } {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if { $neighbour eq $inst || [[$neighbour getMaster] getName] eq $::eco(antenna_cell) } {
        continue
      }
      if { ([$iterm isInputSignal] && [$other isOutputSignal]) || ([$iterm isOutputSignal] && [$other isInputSignal]) } {
        lappend result $neighbour
      }
    }
  }
  return $result
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set targets [dict create]
set links [dict create]
foreach inst $added {
  dict set links [$inst getName] [neighbours $inst]
}
for { set round 0 } { $round < $eco(placement_rounds) } { incr round } {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach neighbour [dict get $links [$inst getName]] {
      if { [dict exists $targets [$neighbour getName]] } {
        lassign [dict get $targets [$neighbour getName]] x y
      } elseif { [$neighbour isPlaced] && ![string match $eco(cell_prefix)* [$neighbour getName]] } {
        lassign [centre $neighbour] x y
      } else {
        continue
      }
      lappend xs $x
      lappend ys $y
    }
    if { [llength $xs] > 0 } {
      dict set targets [$inst getName] [list [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }] \
        [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]]
    }
  }
}
proc target_of { inst } {
  if { ![dict exists $::targets [$inst getName]] } {
    error "no placed neighbour for [$inst getName]"
  }
  return [dict get $::targets [$inst getName]]
}

set displacement [place_near [lreverse $added] $targets]

# Diodes beside new gates that a hardened block drives, whose abstract has no antenna areas
set diodes {}
if { [info exists eco(block_input_diodes)] && $eco(block_input_diodes) } {
  set diode_master [[ord::get_db] findMaster $eco(antenna_cell)]
  set diode_targets [dict create]
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || ![$iterm isInputSignal] || [$net isSpecial] } {
        continue
      }
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] && [[[$other getInst] getMaster] isBlock] } {
          set diode [odb::dbInst_create [block] $diode_master $eco(cell_prefix)antenna_[llength $diodes]]
          foreach diode_pin [$diode getITerms] {
            if { [$diode_pin isInputSignal] } {
              $diode_pin connect $net
            }
          }
          lappend diodes $diode
          dict set diode_targets [$diode getName] [centre $inst]
          lappend touched_nets [$net getName]
        }
      }
    }
  }
  place_near $diodes $diode_targets
}
connect_supplies
write_db $build_dir/03_placed.odb

# Routes of the changed nets; every other net keeps its wires
set touched_nets [lsort -unique $touched_nets]
foreach net_name $touched_nets {
  set net [[block] findNet $net_name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set violations_file $report_dir/eco_route_drc.rpt
detailed_route -output_drc $violations_file -droute_end_iter $route(end_iteration) -verbose 1

# Antennas on the rerouted nets
set antennas [check_antennas -report_file $report_dir/eco_antennas.rpt]

# Fill back into every gap
filler_placement $route(fill_cells)
connect_supplies
check_placement -verbose

set violations 0
if { [file exists $violations_file] } {
  set channel [open $violations_file r]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}

set channel [open $build_dir/eco_nets.txt w]
puts $channel [join $touched_nets \n]
close $channel
set channel [open $build_dir/eco_removed.txt w]
foreach entry $removed {
  puts $channel "[lindex $entry 0] [lindex $entry 1]"
}
close $channel

# The final gate reads the detailed route's count of violations here
write_figures $report_dir/detail_route.txt [list violations $violations]
write_figures $report_dir/eco_patch.txt [list \
  points [llength $eco_moves] \
  cells_added [llength $added] \
  diodes_added [llength $diodes] \
  cells_removed [llength $removed] \
  nets_touched [llength $touched_nets] \
  largest_displacement_um [format %.1f [tcl::mathfunc::max {*}$displacement]] \
  mean_displacement_um [format %.1f [expr { [tcl::mathop::+ {*}$displacement] / [llength $displacement] }]] \
  route_violations $violations \
  antenna_violations $antennas]
if { $violations > 0 || $antennas > 0 } {
  error "$violations routing and $antennas antenna violations, see $report_dir"
}

save_stage
