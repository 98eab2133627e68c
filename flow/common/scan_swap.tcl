# Every flop becomes its scan twin, with the shift enable on SCE

source flow/common/stage.tcl
open_stage

set enable_net [[[block] findBTerm $scan(enable)] getNet]
if { $enable_net eq "NULL" } {
  error "port $scan(enable) has no net"
}

set swapped 0
set unmapped {}
foreach inst [[block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $scan(map) $master_name] } {
    set cell [lindex [get_lib_cells -quiet */$master_name] 0]
    if { $master_name ni [dict values $scan(map)] && $cell ne "" && [get_property $cell is_sequential] && ![get_property $cell is_clock_gate] && ![get_property $cell is_macro] } {
      lappend unmapped [$inst getName]
    }
    continue
  }
  set twin [[ord::get_db] findMaster [dict get $scan(map) $master_name]]

  # Keep name, place and connections
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create [block] $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm [dict get $scan(pins) enable]] connect $enable_net
  $inst setDoNotTouch $dont_touch
  incr swapped
}

if { [llength $unmapped] > 0 } {
  error "no scan twin for [llength $unmapped] registers, such as [lindex $unmapped 0]"
}

# Scan outputs of a level's own chains (scan(chains), by clock), tied low in the RTL, are freed for
# the stitch before any repair reworks their constants. Other scan outputs are freed by the stitch.
if { [info exists scan(chains)] } {
  foreach port [concat {*}[dict values $scan(chains)]] {
    set output [[block] findBTerm "$scan(output_port)\[$port\]"]
    set net [$output getNet]
    $output disconnect
    while { $net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1 } {
      set driver [[lindex [$net getITerms] 0] getInst]
      set master [[$driver getMaster] getName]
      if { ![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master] } {
        error "[$output getName] is driven by $master, not by a constant"
      }
      set next "NULL"
      if { [string match sg13g2_buf_* $master] } {
        set next [[$driver findITerm A] getNet]
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $next
    }
  }
}

write_figures $report_dir/scan_swap.txt [list scan_flops $swapped]

save_stage
