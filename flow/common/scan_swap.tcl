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
write_figures $report_dir/scan_swap.txt [list scan_flops $swapped]

save_stage
