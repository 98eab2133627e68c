# Scan chains stitched by location, one clock per chain

source flow/common/stage.tcl
open_stage

set scan_cells [dict values $scan(map)]
set data_pin [dict get $scan(pins) data]
set output_pin [dict get $scan(pins) output]
set clock_pin [dict get $scan(pins) clock]

# Synchronizer instances, named in the netlist by their modules
set synchronizers {}
set channel [open $::env(SYNTH_NETLIST) r]
set pattern "^\\s*\\\\?([join $scan(synchronizers) |])(\[$\]\\S*|__\\S*)?\\s+(\\\\\\S+|\\S+)\\s*\\("
while { [gets $channel line] >= 0 } {
  if { [regexp $pattern $line -> module variant name] } {
    lappend synchronizers [string map {\\ ""} $name]
  }
}
close $channel

proc plain { name } {
  return [string map {\\ ""} $name]
}

# A synchronizer's first stage feeds a flop of its own instance
proc first_stage { inst } {
  set name [plain [$inst getName]]
  foreach path $::synchronizers {
    if { [string first "$path/" $name] != 0 } {
      continue
    }
    set net [[$inst findITerm $::output_pin] getNet]
    if { $net eq "NULL" } {
      return 0
    }
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if { $other ne $inst && [string first "$path/" [plain [$other getName]]] == 0
           && [[$other getMaster] getName] in $::scan_cells } {
        return 1
      }
    }
  }
  return 0
}

# Scan flops by clock
set domains [dict create]
foreach inst [[block] getInsts] {
  if { [[$inst getMaster] getName] ni $scan_cells } {
    continue
  }
  set clocks [lsort [lmap clock [get_property [get_pins [$inst getName]/$clock_pin] clocks] { get_name $clock }]]
  if { [llength $clocks] == 0 } {
    error "scan flop [$inst getName] has no clock"
  }
  dict lappend domains [join $clocks +] $inst
}

# Chain ports by index, chain inputs west to east
proc port_bits { bus } {
  set found {}
  foreach bterm [[block] getBTerms] {
    if { [regexp "^$bus\\\[(\\d+)\\\]$" [$bterm getName] -> index] } {
      lappend found [list $bterm $index]
    }
  }
  return [lmap item [lsort -integer -index 1 $found] { lindex $item 0 }]
}
set inputs [port_bits $scan(input_port)]
set outputs [port_bits $scan(output_port)]
set chain_count [llength $inputs]
if { [llength $outputs] != $chain_count } {
  error "[llength $inputs] scan inputs against [llength $outputs] scan outputs"
}
set by_x {}
foreach input $inputs output $outputs {
  set box [$input getBBox]
  lappend by_x [list $input $output [expr { [$box xMin] + [$box xMax] }]]
}
set inputs [lmap item [lsort -integer -index 2 $by_x] { lindex $item 0 }]
set outputs [lmap item [lsort -integer -index 2 $by_x] { lindex $item 1 }]
if { [dict size $domains] > $chain_count } {
  error "[dict size $domains] clocks for $chain_count chains"
}

# Chains for each clock, in proportion to its flops
set total 0
dict for {clock flops} $domains {
  incr total [llength $flops]
}
set shares [dict create]
set left $chain_count
set domain_names [dict keys $domains]
foreach clock $domain_names {
  set count [llength [dict get $domains $clock]]
  set share [expr { max(1, round(double($count) * $chain_count / $total)) }]
  if { $clock eq [lindex $domain_names end] } {
    set share $left
  }
  set share [expr { min($share, $left - ([llength $domain_names] - [lsearch $domain_names $clock] - 1)) }]
  dict set shares $clock $share
  incr left -$share
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Vertical strips, each a chain, walked down and up in columns so that it ends near its start
proc order_strip { flops column_width } {
  set xs [lmap inst $flops { lindex [center $inst] 0 }]
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set columns [expr { max(2, 2 * round(($high - $low) / (2.0 * $column_width))) }]
  set step [expr { max(1.0, double($high - $low + 1) / $columns) }]
  set by_column [dict create]
  foreach inst $flops {
    lassign [center $inst] x y
    set column [expr { min($columns - 1, int(($x - $low) / $step)) }]
    dict lappend by_column $column [list $inst $y]
  }
  set ordered {}
  for {set column 0} {$column < $columns} {incr column} {
    if { ![dict exists $by_column $column] } {
      continue
    }
    set direction [expr { $column % 2 == 0 ? "-decreasing" : "-increasing" }]
    foreach item [lsort -integer $direction -index 1 [dict get $by_column $column]] {
      lappend ordered [lindex $item 0]
    }
  }
  return $ordered
}

set chains {}
dict for {clock flops} $domains {
  set count [dict get $shares $clock]
  set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [center $inst] 0] }]]
  set sorted [lmap item $by_x { lindex $item 0 }]
  set size [expr { int(ceil(double([llength $sorted]) / $count)) }]
  if { $size > $scan(max_length) } {
    error "chains of $size flops for clock $clock, over $scan(max_length)"
  }
  for {set index 0} {$index < $count} {incr index} {
    set strip [lrange $sorted [expr { $index * $size }] [expr { ($index + 1) * $size - 1 }]]
    if { [llength $strip] == 0 } {
      continue
    }
    set ordered [order_strip $strip [dbu $scan(column_width)]]

    # Never end on a synchronizer's first stage
    set last [expr { [llength $ordered] - 1 }]
    for {set other $last} {$other >= 0 && [first_stage [lindex $ordered $other]]} {incr other -1} {}
    if { $other < 0 } {
      error "chain of clock $clock holds only synchronizer first stages"
    }
    if { $other != $last } {
      set swap [lindex $ordered $other]
      lset ordered $other [lindex $ordered $last]
      lset ordered $last $swap
    }
    lappend chains [list $clock $ordered]
  }
}

# Net on a flop's output, made if the output is open
proc output_net { inst } {
  set iterm [$inst findITerm $::output_pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [block] "scan_[plain [$inst getName]]"]
    $iterm connect $net
  }
  return $net
}

# A net left with only a constant driver goes, and its driver too
proc remove_tie { net } {
  set iterms [$net getITerms]
  if { [llength $iterms] > 1 } {
    return
  }
  foreach iterm $iterms {
    set driver [$iterm getInst]
    set connected 0
    foreach pin [$driver getITerms] {
      if { [$pin getNet] ne "NULL" && [$pin getSigType] eq "SIGNAL" } {
        incr connected
      }
    }
    if { [$iterm isOutputSignal] && $connected == 1 } {
      odb::dbInst_destroy $driver
    }
  }
  odb::dbNet_destroy $net
}

# Stitch, and drop the ties on the scan outputs
set listing [open $build_dir/scan_chains.txt w]
puts $listing "# chain INDEX INPUT OUTPUT CLOCK LENGTH, then the flops from input to output by database name"
foreach chain $chains input $inputs output $outputs {
  lassign $chain clock ordered
  set net [$input getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [block] [$input getName]]
    $input connect $net
  }
  foreach inst $ordered {
    set iterm [$inst findITerm $data_pin]
    $iterm disconnect
    $iterm connect $net
    set net [output_net $inst]
  }

  set old [$output getNet]
  $output disconnect
  if { $old ne "NULL" && [llength [$old getBTerms]] == 0 } {
    remove_tie $old
  }
  $output connect $net

  regexp {\[(\d+)\]$} [$input getName] -> index
  puts $listing "chain $index [$input getName] [$output getName] $clock [llength $ordered]"
  foreach inst $ordered {
    puts $listing "  [$inst getName]"
  }
}
close $listing

set lengths [lmap chain $chains { llength [lindex $chain 1] }]
write_figures $report_dir/scan_stitch.txt [list \
  chains [llength $chains] \
  lengths $lengths \
  clocks [dict keys $domains] \
  synchronizers [llength $synchronizers]]

save_stage
