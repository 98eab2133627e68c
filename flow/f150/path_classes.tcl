# Worst paths by class: setup at the slow corner and hold at the fast one, each endpoint once
#
# A path's class comes from its endpoint, else its startpoint, by the first rule of PATH_CLASSES
# (flow/f150/classes.tcl) whose pattern matches. A path that no rule matches is counted as 'other'
# and listed, so that the table always covers every endpoint within the window.

source flow/common/stage.tcl
source flow/f150/classes.tcl
open_stage
load_parasitics

# Endpoints within this slack of failing, 0.5 ns unless the stage gives PATH_CLASS_WINDOW
set window 0.5
if { [info exists ::env(PATH_CLASS_WINDOW)] } {
  set window $::env(PATH_CLASS_WINDOW)
}
set table $::env(STAGE_OUTPUT)
set listing [file rootname $::env(STAGE_OUTPUT)]_paths.txt
set out [open $table w]
set paths [open $listing w]

proc pin_owner { pin } {
  if { [get_property $pin is_port] } {
    return port
  }
  set cell [get_property [get_property $pin instance] ref_name]
  return $cell
}

foreach {check corner} {max slow min fast} {
  set ends [find_timing_paths -path_delay $check -corner $corner -sort_by_slack -group_path_count 200000 \
    -endpoint_path_count 1 -slack_max $window]
  foreach class [concat [path_class_names] other] {
    set count($class) 0
    set failing($class) 0
    set worst($class) ""
    set worst_end($class) ""
    set worst_start($class) ""
  }
  foreach end $ends {
    set slack [get_property $end slack]
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set class [path_class $start $finish]
    incr count($class)
    if { $slack < 0.0 } {
      incr failing($class)
    }
    if { $worst($class) eq "" || $slack < $worst($class) } {
      set worst($class) $slack
      set worst_end($class) $finish
      set worst_start($class) $start
    }
    puts $paths [format "%s %s %-14s %8.3f %s -> %s" $check $corner $class $slack $start $finish]
  }
  puts $out "[expr { $check eq "max" ? "Setup" : "Hold" }] at the $corner corner, endpoints within $window ns of failing"
  puts $out [format "%-16s %9s %9s %8s  %s" class worst_ns failing within worst_path]
  foreach class [concat [path_class_names] other] {
    if { $count($class) == 0 } {
      puts $out [format "%-16s %9s %9d %8d" $class - 0 0]
      continue
    }
    puts $out [format "%-16s %9.3f %9d %8d  %s -> %s" $class $worst($class) $failing($class) $count($class) \
      $worst_start($class) $worst_end($class)]
  }
  puts $out ""
}
# Reads of each SRAM, from the macro whatever the endpoint's worst path is (a multicycle read's own
# path is not its register's worst)
puts $out "SRAM reads, worst path from each macro"
puts $out [format "%-40s %9s %9s  %s" macro setup_ns hold_ns endpoint]
set sram_names {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  lappend sram_names [get_full_name $cell]
}
if { [llength $sram_names] == 0 } {
  error "no SRAM macro found"
}
foreach inst [lsort $sram_names] {
  set sram_worst {}
  foreach {check corner} {max slow min fast} {
    set found [find_timing_paths -from [get_cells $inst] -path_delay $check -corner $corner -group_path_count 1]
    if { [llength $found] == 0 } {
      lappend sram_worst - -
      continue
    }
    set end [lindex $found 0]
    lappend sram_worst [format %.3f [get_property $end slack]] [get_full_name [get_property $end endpoint]]
  }
  puts $out [format "%-40s %9s %9s  %s" $inst [lindex $sram_worst 0] [lindex $sram_worst 2] [lindex $sram_worst 1]]
}
puts $out ""

close $out
close $paths
puts [exec cat $table]
