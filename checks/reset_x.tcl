# Four-state reset check of the top's RTL or netlists, run by tclsh

package require json

set failures 0

proc fail { item text } {
  incr ::failures
  puts "FAIL  $item: $text"
}

proc pass { item text } {
  puts "PASS  $item: $text"
}

proc stop { text } {
  fail reset-x "cannot run: $text"
  exit 1
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop "$name is not set"
  }
  return $::env($name)
}

set out [setting CHECK_OUT]
set smp_period [setting CHECK_SMP_PERIOD]
if { ![string is double -strict $smp_period] || $smp_period <= 0 } {
  stop "the limits give no smp_clk period: $smp_period"
}
set kit_dir [setting PDK_ROOT]/ihp-sg13g2/libs.ref
set here [file dirname [file normalize [info script]]]
set root [file dirname $here]
set sim [file join $root tools sim.sh]
file mkdir $out

# Kit models: SRAMs, and the cells for the clock gates and the netlists
set models {}
foreach name {RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
              RM_IHPSG13_1P_512x64_c2_bm_bist} {
  lappend models [file join $kit_dir sg13g2_sram verilog $name.v]
}
lappend models [file join $kit_dir sg13g2_stdcell verilog sg13g2_udp.v] [file join $kit_dir sg13g2_stdcell verilog sg13g2_stdcell.v]
foreach path $models {
  if { ![file isfile $path] } {
    stop "no model $path"
  }
}

# Design: netlists (CHECK_NETLISTS), or the RTL of the design description, patched in a copy
# where CHECK_PATCH asks for a bad design
if { [info exists ::env(CHECK_NETLISTS)] && $::env(CHECK_NETLISTS) ne "" } {
  set design_files $::env(CHECK_NETLISTS)
  set what "netlist"
} else {
  set description [setting CHECK_DESIGN]
  if { ![file isfile $description] } {
    stop "no design description $description"
  }
  set channel [open $description r]
  if { [catch { json::json2dict [read $channel] } design] } {
    close $channel
    stop "$description: $design"
  }
  close $channel
  if { ![dict exists $design files] || [llength [dict get $design files]] == 0 } {
    stop "$description lists no files"
  }
  set design_files {}
  foreach path [dict get $design files] {
    if { [string match {$PDK_ROOT/*} $path] } {
      continue
    }
    lappend design_files [file join $root $path]
  }
  set what "RTL"
  if { [info exists ::env(CHECK_PATCH)] && $::env(CHECK_PATCH) ne "" } {
    set patch [file normalize $::env(CHECK_PATCH)]
    if { ![file isfile $patch] } {
      stop "no patch $patch"
    }
    set copy [file join $out patched]
    file delete -force $copy
    foreach path $design_files {
      set relative [string range $path [string length $root/] end]
      file mkdir [file dirname [file join $copy $relative]]
      file copy $path [file join $copy $relative]
    }
    # The patch names files from the folder that holds rtl/, which an ECO's copy has deeper down
    set first [string range [lindex $design_files 0] [string length $root/] end]
    set base [string range $first 0 [expr { [string first rtl/ $first] - 1 }]]
    if { [catch { exec patch --batch --forward -p1 -d [file join $copy $base] -i $patch 2>@1 } message] } {
      stop "the patch does not apply: $message"
    }
    set design_files [lmap path $design_files { file join $copy [string range $path [string length $root/] end] }]
    set what "RTL with [file tail $patch]"
  }
}
foreach path $design_files {
  if { ![file isfile $path] } {
    stop "no design file $path"
  }
}

# One run for each order of the first resets
foreach order {both smp_first apb_first} {
  set log [file join $out reset_x_$order.log]
  set status [catch {
    exec $sim run --top reset_x_tb --define FUNCTIONAL --gate --limit 600 {*}$models {*}$design_files \
      [file join $here reset_x_tb.sv] +order=$order +smp_period_ns=$smp_period > $log 2>@1
  } message]
  set channel [open $log r]
  set lines [split [read $channel] "\n"]
  close $channel
  set result ""
  set unknown {}
  foreach line $lines {
    if { [regexp {^RESETX order (\S+): (\d+) unknown} $line -> seen count] && $seen eq $order } {
      set result $count
    } elseif { [regexp {^RESETX (unknown .*|read .* got no apb_pready.*)$} $line -> text] } {
      lappend unknown $text
    }
  }
  set item "reset-x $what, first resets $order"
  if { $result eq "" } {
    fail $item "no result from the simulation (exit status $status), log in $log"
    foreach line [lrange $lines end-10 end] {
      puts "      $line"
    }
  } elseif { $result > 0 || $status != 0 } {
    fail $item "$result unknown control outputs, log in $log"
    foreach text [lrange $unknown 0 4] {
      puts "      $text"
    }
  } else {
    pass $item "no unknown control output after each reset alone and both, at their minimum lengths"
  }
}
puts "reset check: 3 runs, $failures failed"
exit [expr { $failures > 0 }]
