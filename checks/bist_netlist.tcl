# Memory BIST of every SRAM on the final netlists of both levels, run by tclsh

set failures 0

proc fail { item text } {
  incr ::failures
  puts "FAIL  $item: $text"
}

proc pass { item text } {
  puts "PASS  $item: $text"
}

proc stop { text } {
  fail bist-netlist "cannot run: $text"
  exit 1
}

proc setting { name {default ""} } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default ne "" } {
    return $default
  }
  stop "$name is not set"
}

proc read_file { path } {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file { path text } {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

set top_netlist [setting CHECK_TOP_NETLIST]
set partition_netlist [setting CHECK_PARTITION_NETLIST]
set out [setting CHECK_OUT]
set cycle_limit [setting CHECK_CYCLE_LIMIT 6000]
set threads [setting CHECK_THREADS 3]
set smp_period [setting CHECK_SMP_PERIOD]
if { ![string is double -strict $smp_period] || $smp_period <= 0 } {
  stop "the limits give no smp_clk period: $smp_period"
}
set kit_dir [setting PDK_ROOT]/ihp-sg13g2/libs.ref
set here [file dirname [file normalize [info script]]]
set root [file dirname $here]
set sim [file join $root tools sim.sh]
file mkdir $out

# SRAMs: level, instance, macro, kind, fail bit in BIST_STATUS and in the partition's BIST
# register, words tested. The bias SRAMs sit out the upper half of the top controller's addresses.
set srams {}
foreach {instance macro kind bit words} {
  u_dump_queue.u_sram0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist "queue SRAM 0" 2 512
  u_dump_queue.u_sram1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist "queue SRAM 1" 3 512
  u_bias_estimator.u_sram0.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist "bias SRAM 0" 4 256
  u_bias_estimator.u_sram1.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist "bias SRAM 1" 5 256
} {
  lappend srams [dict create level fantail_olc instance $instance macro $macro kind $kind bit $bit own "" words $words]
}
for {set p 0} {$p < 4} {incr p} {
  foreach {m instance macro kind} {
    0 u_coef_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist "coefficient SRAM"
    1 u_dump_sram0.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist "dump SRAM 0"
    2 u_dump_sram1.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist "dump SRAM 1"
  } {
    lappend srams [dict create level u_part$p instance $instance macro $macro kind $kind \
      bit [expr { 6 + 3 * $p + $m }] own [expr { 2 + $m }] words 256]
  }
}

# Kit models
set sram_dir [file join $kit_dir sg13g2_sram verilog]
set cell_dir [file join $kit_dir sg13g2_stdcell verilog]
set kit_srams {RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
               RM_IHPSG13_1P_512x64_c2_bm_bist}
set models {}
foreach name $kit_srams {
  lappend models [file join $sram_dir $name.v]
}
lappend models [file join $cell_dir sg13g2_udp.v] [file join $cell_dir sg13g2_stdcell.v]
foreach path $models {
  if { ![file isfile $path] } {
    stop "no model $path"
  }
}

# Netlists, and every SRAM and partition instance in them
foreach path [list $top_netlist $partition_netlist] {
  if { ![file isfile $path] } {
    stop "no netlist $path"
  }
}
set top_text [read_file $top_netlist]
set partition_text [read_file $partition_netlist]
if { ![regexp {(?n)^module fantail_olc\M} $top_text] } {
  stop "$top_netlist holds no module fantail_olc"
}
if { ![regexp {(?n)^module olc_partition\M} $partition_text] } {
  stop "$partition_netlist holds no module olc_partition"
}
proc instance_pattern { macro instance } {
  return "(?n)^\\s*$macro\\s+\\\\?[string map {. \\.} $instance]\\s*\\("
}
set missing [dict create]
foreach sram $srams {
  dict with sram {
    if { $level eq "fantail_olc" } {
      set found [regexp [instance_pattern $macro $instance] $top_text]
      set where $top_netlist
    } else {
      set found [expr { [regexp [instance_pattern $macro $instance] $partition_text]
                        && [regexp [instance_pattern olc_partition $level] $top_text] }]
      set where "$partition_netlist as $level of $top_netlist"
    }
    if { !$found } {
      dict set missing "$level $instance" "no $macro $instance in $where"
    }
  }
}

# Faulty SRAMs (CHECK_FAULTS, "level/instance" each): the sed script CHECK_FAULT_SED makes copies
# of the kit's SRAM models whose modules end in _stuck, and copies of the netlists use them for
# the named instances alone. A faulty partition SRAM gets its own copy of the partition module.
set defines {}
if { [info exists ::env(CHECK_FAULTS)] && $::env(CHECK_FAULTS) ne "" } {
  set script [file normalize [setting CHECK_FAULT_SED]]
  if { ![file isfile $script] } {
    stop "no sed script $script"
  }
  set faulty_dir [file join $out faulty]
  file delete -force $faulty_dir
  file mkdir $faulty_dir
  foreach name $kit_srams {
    set copy [file join $faulty_dir $name.v]
    if { [catch { exec sed -f $script [file join $sram_dir $name.v] > $copy } message] } {
      stop "sed script $script: $message"
    }
    set copy_text [read_file $copy]
    if { $copy_text eq [read_file [file join $sram_dir $name.v]] || ![regexp {(?n)^module \w+_stuck\M} $copy_text] } {
      stop "$script leaves $name without a _stuck module"
    }
    lappend models $copy
  }
  foreach fault $::env(CHECK_FAULTS) {
    if { ![regexp {^([^/]+)/(\S+)$} $fault -> level instance] } {
      stop "fault '$fault' is not level/instance"
    }
    set macro ""
    foreach sram $srams {
      if { [dict get $sram level] eq $level && [dict get $sram instance] eq $instance } {
        set macro [dict get $sram macro]
      }
    }
    if { $macro eq "" } {
      stop "fault '$fault' names no SRAM of the bank"
    }
    if { $level eq "fantail_olc" } {
      set count [regsub [instance_pattern $macro $instance] $top_text "${macro}_stuck \\\\$instance (" top_text]
    } else {
      regexp -indices {(?n)^module olc_partition\M} $partition_text span
      set first [lindex $span 0]
      set last [expr { [string first "\nendmodule" $partition_text $first] + [string length "\nendmodule"] }]
      set text "[string range $partition_text $first [expr { $last - 1 }]]\n"
      set count [regsub [instance_pattern $macro $instance] $text "${macro}_stuck \\\\$instance (" text]
      regsub {(?n)^module olc_partition\M} $text "module olc_partition_$level" text
      incr count [regsub [instance_pattern olc_partition $level] $top_text "olc_partition_$level $level (" top_text]
      set copy [file join $faulty_dir olc_partition_$level.v]
      write_file $copy $text
      lappend extra_netlists $copy
    }
    if { ($level eq "fantail_olc" && $count != 1) || ($level ne "fantail_olc" && $count != 2) } {
      stop "fault '$fault': its instance is not in the netlists"
    }
    puts "faulty: $level $instance as ${macro}_stuck from [file tail $script], models in $faulty_dir"
  }
  set top_netlist [file join $faulty_dir fantail_olc.v]
  write_file $top_netlist $top_text
  set defines [list --define STUCK_MODELS]
}
set netlists [list $top_netlist $partition_netlist]
if { [info exists extra_netlists] } {
  lappend netlists {*}$extra_netlists
}

# Bench: the bank's APB master and the packages it needs, from CHECK_SOURCE (an ECO's patched copy)
# where it is set
set source $root
if { [info exists ::env(CHECK_SOURCE)] && $::env(CHECK_SOURCE) ne "" } {
  set source [file join $root $::env(CHECK_SOURCE)]
}
set bench {}
foreach path {rtl/olc_pkg.sv model/olc_model_pkg.sv tb/olc_tb_pkg.sv tb/olc_apb_master.sv} {
  if { ![file isfile [file join $source $path]] } {
    stop "no bench file $path in $source"
  }
  lappend bench [file join $source $path]
}
lappend bench [file join $root checks/bist_netlist_tb.sv]

# Simulation
set log [file join $out simulation.log]
set started [clock milliseconds]
set status [catch {
  exec $sim run --top bist_netlist_tb --define FUNCTIONAL {*}$defines --gate --threads $threads --limit 600 \
    {*}$models {*}$netlists {*}$bench +limit=$cycle_limit +smp_period_ns=$smp_period > $log 2>@1
} message]
set seconds [expr { ([clock milliseconds] - $started) / 1000.0 }]
set lines [split [read_file $log] "\n"]

# Results of the bench
set before ""
set start ""
set final ""
set cycles ""
set timeout 0
set ended 0
set partition_words [dict create]
set probes [dict create]
foreach line $lines {
  if { [regexp {^BISTNET before ([01xzXZ]{32}) (\S+) after (\d+) refused reads$} $line -> word answer refused] } {
    set before [list $word $answer $refused]
  } elseif { [regexp {^BISTNET start (.*) at smp_clk cycle (\d+)$} $line -> answer cycle] } {
    set start $answer
  } elseif { [regexp {^BISTNET status ([01xzXZ]{32}) (.*) after (\d+) smp_clk cycles} $line -> word answer count] } {
    set final [list $word $answer]
    set cycles $count
  } elseif { [regexp {^BISTNET timeout} $line] } {
    set timeout 1
  } elseif { [regexp {^BISTNET partition (\d) ([01xzXZ]{32}) (.*)$} $line -> p word answer] } {
    dict set partition_words u_part$p [list $word $answer]
  } elseif { [regexp {^BISTNET sram bist_netlist_tb\.dut\.(.+)\.probe writes (\d+) reads (\d+) unknown (\d+)$} $line -> path writes reads unknown] } {
    set path [string map {"\\" "" " " ""} $path]
    if { [regexp {^(u_part\d)\.(.+)$} $path -> level instance] } {
      dict set probes "$level $instance" [list $writes $reads $unknown]
    } else {
      dict set probes "fantail_olc $path" [list $writes $reads $unknown]
    }
  } elseif { [regexp {^BISTNET end} $line] } {
    set ended 1
  }
}

# Bit n of a 32-bit word printed MSB first
proc bit_of { word n } {
  return [string index $word [expr { 31 - $n }]]
}

# Run as a whole
set run_ok 1
if { $status != 0 || !$ended } {
  fail bist-netlist "the simulation did not finish cleanly (exit status $status), log in $log"
  foreach line [lrange $lines end-10 end] {
    puts "      $line"
  }
  set run_ok 0
}
if { $before eq "" } {
  fail bist-netlist "no read of BIST_STATUS after reset"
} elseif { [lindex $before 1] ne "done" } {
  fail bist-netlist "the read of BIST_STATUS after reset ended with [lindex $before 1] after [lindex $before 2] refused reads"
} elseif { [lindex $before 0] ne [string repeat 0 32] } {
  fail bist-netlist "BIST_STATUS after reset is [lindex $before 0], not 0"
}
if { $start eq "" } {
  fail bist-netlist "no start write to BIST_CTRL"
  set run_ok 0
} elseif { $start ne "done" } {
  fail bist-netlist "the start write to BIST_CTRL ended with $start"
  set run_ok 0
}
if { $final eq "" } {
  set run_ok 0
} elseif { $timeout } {
  fail bist-netlist "no done in BIST_STATUS within $cycle_limit smp_clk cycles of the start (status [lindex $final 0])"
  set run_ok 0
} elseif { [lindex $final 1] ne "done" } {
  fail bist-netlist "the last read of BIST_STATUS ended with [lindex $final 1]"
  set run_ok 0
} elseif { [bit_of [lindex $final 0] 1] ne "1" || [bit_of [lindex $final 0] 0] ne "0" } {
  fail bist-netlist "BIST_STATUS ends as [lindex $final 0], done or busy not as expected"
  set run_ok 0
} elseif { [string range [lindex $final 0] 0 13] ne [string repeat 0 14] } {
  fail bist-netlist "BIST_STATUS bits 31 to 18, which no SRAM has, read [string range [lindex $final 0] 0 13]"
}

# One verdict per SRAM
set failed {}
foreach sram $srams {
  dict with sram {
    set item "bist-netlist $level $instance"
    set name "$kind ([string map {RM_IHPSG13_1P_ ""} $macro])"
    set problems {}
    if { [dict exists $missing "$level $instance"] } {
      lappend problems [dict get $missing "$level $instance"]
    }
    if { !$run_ok || $final eq "" } {
      lappend problems "no BIST result"
    } else {
      set value [bit_of [lindex $final 0] $bit]
      if { $value eq "1" } {
        lappend problems "BIST_STATUS fail bit $bit set"
      } elseif { $value ne "0" } {
        lappend problems "BIST_STATUS fail bit $bit unknown ($value)"
      }
      if { $own ne "" } {
        if { ![dict exists $partition_words $level] } {
          lappend problems "no read of the partition's BIST register"
        } else {
          lassign [dict get $partition_words $level] word answer
          if { $answer ne "done" || [bit_of $word 1] ne "1" || [bit_of $word 0] ne "0" } {
            lappend problems "the partition's BIST register reads $word ($answer), not done"
          } elseif { [bit_of $word $own] ne $value } {
            lappend problems "the partition's BIST register fail bit $own is [bit_of $word $own]"
          } elseif { $value eq "1" } {
            lappend problems "fail bit $own set in its partition's register"
          }
        }
      }
    }
    set march [expr { 5 * $words }]
    if { ![dict exists $probes "$level $instance"] } {
      lappend problems "no BIST access seen at the macro"
      set accesses ""
    } else {
      lassign [dict get $probes "$level $instance"] writes reads unknown
      set accesses ", $writes writes and $reads reads"
      if { $writes != $march || $reads != $march || $unknown != 0 } {
        set accesses ""
        lappend problems "$writes writes, $reads reads and $unknown unknown accesses at the macro, where March C- over $words words makes $march and $march"
      }
    }
    if { [llength $problems] == 0 } {
      set text "$name, fail bit $bit clear"
      if { $own ne "" } {
        append text ", and fail bit $own in its partition's register"
      }
      pass $item "$text$accesses"
    } else {
      fail $item "$name, [join $problems {; }]$accesses"
      lappend failed "$level $instance"
    }
  }
}
dict for {key counts} $probes {
  if { [lsearch -exact [lmap sram $srams { string cat [dict get $sram level] " " [dict get $sram instance] }] $key] < 0 } {
    fail "bist-netlist $key" "an SRAM that the bank's BIST does not list"
  }
}

# Summary
set total [llength $srams]
set length "no end"
if { $timeout } {
  set length "no done within $cycle_limit smp_clk cycles"
} elseif { $cycles ne "" } {
  set length "done read $cycles smp_clk cycles ([format %.1f [expr { $cycles * $smp_period / 1000 }]] us) after the start"
}
if { [llength $failed] == 0 && $failures == 0 } {
  pass bist-netlist "$total of $total SRAMs pass, $length, simulation [format %.1f $seconds] s, log in $log"
} else {
  fail bist-netlist "[llength $failed] of $total SRAMs failed, $length, simulation [format %.1f $seconds] s, log in $log"
}
puts "bist netlist: $total SRAMs, [llength $failed] failed"
exit [expr { $failures > 0 }]
