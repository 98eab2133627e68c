# The top's scan chains, stitched by location
# Three chains for smp_clk and one for apb_pclk, each of one clock. The partitions' chains are joined
# to scan_in[15:0] and scan_out[15:0] in the RTL.

source flow/common/stage.tcl
source flow/fantail_olc/level.tcl
open_stage

set scan_cells [dict values $scan(map)]
set data_pin [dict get $scan(pins) data]
set output_pin [dict get $scan(pins) output]

proc output_net { inst } {
  set iterm [$inst findITerm $::output_pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [block] "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

# Flops by clock, each in exactly one domain
set domain_of [dict create]
foreach clock [dict keys $scan(chains)] {
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [[block] findInst [get_full_name $cell]]
    if { [[$inst getMaster] getName] ni $scan_cells } {
      continue
    }
    if { [dict exists $domain_of [$inst getName]] } {
      error "scan flop [$inst getName] is clocked by two clocks"
    }
    dict set domain_of [$inst getName] $clock
  }
}
set unclocked {}
foreach inst [[block] getInsts] {
  if { [[$inst getMaster] getName] in $scan_cells && ![dict exists $domain_of [$inst getName]] } {
    lappend unclocked [$inst getName]
  }
}
if { [llength $unclocked] > 0 } {
  error "[llength $unclocked] scan flops on no chain clock, such as [lindex $unclocked 0]"
}

# Synchronizer instances, which synthesis keeps as modules
set synchronizers {}
set channel [open $::env(SYNTH_NETLIST) r]
set pattern "^\\s*([join $scan(synchronizers) |])\\s+\\\\?(\\S+)\\s*\\("
while { [gets $channel line] >= 0 } {
  if { [regexp $pattern $line -> module name] } {
    lappend synchronizers $name
  }
}
close $channel

# A synchronizer's first stage feeds only the second stage, in its own clock. It lies in a listed
# synchronizer, or is named so in the RTL (meta), or takes its D straight from a tie cell, a port or
# the other clock. A chain must not end on one, or the crossing check sees the scan output as a second
# reader of a metastable flop.
proc first_stage { inst } {
  set name [$inst getName]
  set clock [dict get $::domain_of $name]
  set readers {}
  foreach iterm [[output_net $inst] getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" } {
      lappend readers [[$iterm getInst] getName]
    }
  }
  if { [llength $readers] != 1 || ![dict exists $::domain_of [lindex $readers 0]] } {
    return 0
  }
  if { [dict get $::domain_of [lindex $readers 0]] ne $clock } {
    return 0
  }
  foreach path $::synchronizers {
    if { [string first "$path/" $name] == 0 } {
      return 1
    }
  }
  if { [string match *meta* $name] } {
    return 1
  }
  set source [[$inst findITerm D] getNet]
  if { $source eq "NULL" || [llength [$source getBTerms]] > 0 } {
    return 1
  }
  foreach iterm [$source getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set driver [$iterm getInst]
    if { [string match sg13g2_tie* [[$driver getMaster] getName]] } {
      return 1
    }
    set driver_name [$driver getName]
    if { [dict exists $::domain_of $driver_name] && [dict get $::domain_of $driver_name] ne $clock } {
      return 1
    }
  }
  return 0
}

# Serpentine order over horizontal bands, cut into equal chains
proc serpentine { names band } {
  set items {}
  foreach name $names {
    lassign [[[block] findInst $name] getLocation] x y
    lappend items [list $name [expr { $y / $band }] $x]
  }
  set ordered {}
  foreach row [lsort -integer -unique [lmap item $items { lindex $item 1 }]] {
    set direction [expr { $row % 2 ? "-decreasing" : "-increasing" }]
    foreach item [lsort -integer $direction -index 2 [lsearch -all -inline -integer -index 1 $items $row]] {
      lappend ordered [lindex $item 0]
    }
  }
  return $ordered
}

set listing [open $build_dir/scan_chains.txt w]
puts $listing "# chain input output clock length, then the flops from input to output"
set lengths {}
dict for {clock ports} $scan(chains) {
  set flops [dict keys [dict filter $domain_of value $clock]]
  set ordered [serpentine $flops [dbu $scan(band)]]
  set count [llength $ordered]
  set chain_count [llength $ports]
  if { $count > $chain_count * $scan(max_length) } {
    error "$count flops of $clock need more than $chain_count chains of $scan(max_length)"
  }

  set index 0
  foreach port $ports {
    set chain [lrange $ordered [expr { $index * $count / $chain_count }] [expr { ($index + 1) * $count / $chain_count - 1 }]]
    incr index
    set last [expr { [llength $chain] - 1 }]
    for {set other $last} { $other >= 0 && [first_stage [[block] findInst [lindex $chain $other]]] } {incr other -1} {}
    if { $other < 0 } {
      error "chain $port holds only synchronizer first stages"
    }
    if { $other != $last } {
      set swap [lindex $chain $other]
      lset chain $other [lindex $chain $last]
      lset chain $last $swap
    }

    # Scan input to the first flop, each flop's output to the next one's scan data
    set input [[block] findBTerm "$scan(input_port)\[$port\]"]
    set net [$input getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create [block] [$input getName]]
      $input connect $net
    }
    foreach name $chain {
      set iterm [[[block] findInst $name] findITerm $data_pin]
      $iterm disconnect
      $iterm connect $net
      set net [output_net [[block] findInst $name]]
    }

    # Last flop to the scan output, which the scan swap freed of its constant
    set output [[block] findBTerm "$scan(output_port)\[$port\]"]
    if { [$output getNet] ne "NULL" } {
      error "[$output getName] is still driven"
    }
    $output connect $net

    puts $listing "chain $port [$input getName] [$output getName] $clock [llength $chain]"
    foreach name $chain {
      puts $listing "  $name"
    }
    lappend lengths $port [llength $chain]
  }
}
close $listing

set open_inputs 0
foreach inst [[block] getInsts] {
  if { [[$inst getMaster] getName] in $scan_cells && [[$inst findITerm $data_pin] getNet] eq "NULL" } {
    incr open_inputs
  }
}
if { $open_inputs > 0 } {
  error "$open_inputs scan flops left off every chain"
}

write_figures $report_dir/scan_stitch.txt [concat $lengths [list \
  synchronizers [llength $synchronizers]]]

save_stage
