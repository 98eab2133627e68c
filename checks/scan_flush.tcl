# Scan flush of a level's stitched netlist, run by tclsh

set failures 0

proc fail { item text } {
  incr ::failures
  puts "FAIL  $item: $text"
}

proc pass { item text } {
  puts "PASS  $item: $text"
}

proc stop { text } {
  fail scan-flush "cannot run: $text"
  exit 1
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop "$name is not set"
  }
  return $::env($name)
}

proc input_file { name } {
  set path [setting $name]
  if { ![file isfile $path] } {
    stop "no file $path ($name)"
  }
  return $path
}

set level [setting CHECK_LEVEL]
if { $level ni {olc_partition fantail_olc} } {
  stop "unknown level $level"
}
set netlist [input_file CHECK_NETLIST]
set chains_file [input_file CHECK_CHAINS]
set out [setting CHECK_OUT]
set kit_dir [setting PDK_ROOT]/ihp-sg13g2/libs.ref
set here [file dirname [file normalize [info script]]]
set sim [file join [file dirname $here] tools sim.sh]
file mkdir $out

# Chain list: "chain INDEX INPUT OUTPUT CLOCK LENGTH", then one flop a line
proc read_chains { path } {
  set chains [dict create]
  set channel [open $path r]
  set current ""
  set number 0
  while { [gets $channel line] >= 0 } {
    incr number
    if { [regexp {^\s*(#.*)?$} $line] } {
      continue
    }
    if { [regexp {^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)\s*$} $line -> index input output clock length] } {
      if { [dict exists $chains $index] } {
        close $channel
        stop "$path:$number: chain $index listed twice"
      }
      dict set chains $index [dict create clock $clock length $length flops {}]
      set current $index
    } elseif { $current ne "" && [regexp {^\s+(\S+)\s*$} $line -> flop] } {
      dict with chains $current {
        lappend flops $flop
      }
    } else {
      close $channel
      stop "$path:$number: unparsed line '$line'"
    }
  }
  close $channel
  if { [dict size $chains] == 0 } {
    stop "$path lists no chain"
  }
  dict for {index chain} $chains {
    if { [llength [dict get $chain flops]] != [dict get $chain length] } {
      stop "$path: chain $index has length [dict get $chain length] but lists [llength [dict get $chain flops]] flops"
    }
  }
  return $chains
}

# Expected length and clock of every chain port
set chains [read_chains $chains_file]
set expected [dict create]
if { $level eq "olc_partition" } {
  set chain_count 4
  dict for {index chain} $chains {
    dict set expected $index [list [dict get $chain length] [dict get $chain clock] ""]
  }
} else {
  # Chains 0 to 15 pass partition u_part(i/4) on its chain i%4, as the top's RTL connects them
  set chain_count 20
  set partition_netlist [input_file CHECK_PARTITION_NETLIST]
  set partition_chains [read_chains [input_file CHECK_PARTITION_CHAINS]]
  for {set index 0} {$index < 16} {incr index} {
    set inner [expr { $index % 4 }]
    if { ![dict exists $partition_chains $inner] } {
      stop "the partition lists no chain $inner"
    }
    set chain [dict get $partition_chains $inner]
    dict set expected $index [list [dict get $chain length] [dict get $chain clock] "u_part[expr { $index / 4 }]/scan_in\[$inner\]"]
  }
  dict for {index chain} $chains {
    dict set expected $index [list [dict get $chain length] [dict get $chain clock] ""]
  }
}
for {set index 0} {$index < $chain_count} {incr index} {
  if { ![dict exists $expected $index] } {
    stop "no listed length for chain $index"
  }
}

# Deliberate cut (CHECK_CUT): the middle flop of that chain loses its scan input in a copy
set netlists [list $netlist]
if { [info exists ::env(CHECK_CUT)] && $::env(CHECK_CUT) ne "" } {
  set cut $::env(CHECK_CUT)
  if { ![dict exists $chains $cut] } {
    stop "chain $cut to cut is not in $chains_file"
  }
  set flops [dict get $chains $cut flops]
  set victim [string map {\\ ""} [lindex $flops [expr { [llength $flops] / 2 }]]]
  set channel [open $netlist r]
  set text [read $channel]
  close $channel
  set start [string first "\\$victim " $text]
  if { $start < 0 } {
    set start [string first " $victim (" $text]
  }
  if { $start < 0 } {
    stop "flop $victim of chain $cut not found in $netlist"
  }
  set end [string first ";" $text $start]
  set instance [string range $text $start $end]
  set broken [regsub {\.SCD\(([^()]|\([^()]*\))*\)} $instance {.SCD(1'b0)} instance]
  if { $broken != 1 } {
    stop "flop $victim has no scan input to cut"
  }
  set text [string replace $text $start $end $instance]
  set netlist [file join $out cut_netlist.v]
  set channel [open $netlist w]
  puts -nonewline $channel $text
  close $channel
  set netlists [list $netlist]
  puts "chain $cut cut at flop [expr { [llength $flops] / 2 }] of [llength $flops] ($victim), in $netlist"
}
if { $level eq "fantail_olc" } {
  lappend netlists $partition_netlist
}

# Cell models from Liberty, with the clock gate written by hand and the SRAMs as ports only
set cell_models [file join $out cells.v]
set sram_stubs [file join $out srams.v]
set sram_libs [lmap macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  file join $kit_dir sg13g2_sram lib ${macro}_typ_1p20V_25C.lib
}]
if { [catch { exec $sim cells $cell_models [file join $kit_dir sg13g2_stdcell lib sg13g2_stdcell_typ_1p20V_25C.lib] 2>@1 } message] } {
  stop "cell models: $message"
}
if { [catch { exec $sim stubs $sram_stubs {*}$sram_libs 2>@1 } message] } {
  stop "SRAM models: $message"
}

# Lengths for the bench
set lengths_file [file join $out lengths.txt]
set channel [open $lengths_file w]
for {set index 0} {$index < $chain_count} {incr index} {
  puts $channel "$index [lindex [dict get $expected $index] 0]"
}
close $channel

# Simulation
set defines {}
if { $level eq "fantail_olc" } {
  set defines [list --define LEVEL_TOP]
}
set log [file join $out flush.log]
set status [catch {
  exec $sim run --top scan_flush_tb {*}$defines --limit 1800 \
    [file join $here scan_flush_tb.sv] [file join $here sg13g2_slgcp_1.v] $cell_models $sram_stubs {*}$netlists \
    +lengths=$lengths_file > $log 2>@1
} message]
set channel [open $log r]
set lines [split [read $channel] "\n"]
close $channel

set seen [dict create]
set done 0
foreach line $lines {
  if { [regexp {^FLUSH chain (\d+) length (\d+) (pass|fail)(.*)$} $line -> index length verdict rest] } {
    dict set seen $index [list $verdict $rest]
  } elseif { [regexp {^FLUSH done} $line] } {
    set done 1
  }
}
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [dict get $expected $index] length clock through
  set name "scan-flush $level chain $index"
  set text "scan_in\[$index\] to scan_out\[$index\], $length flops, clock $clock"
  if { $through ne "" } {
    append text ", through $through"
  }
  if { ![dict exists $seen $index] } {
    fail $name "$text: no result from the simulation"
  } elseif { [lindex [dict get $seen $index] 0] eq "pass" } {
    pass $name "$text[lindex [dict get $seen $index] 1]"
  } else {
    fail $name "$text[lindex [dict get $seen $index] 1]"
  }
}
if { $status != 0 || !$done } {
  fail scan-flush "the simulation did not finish cleanly, log in $log"
  foreach line [lrange $lines end-15 end] {
    puts "      $line"
  }
}
puts "scan flush $level: $chain_count chains, $failures failed"
exit [expr { $failures > 0 }]
