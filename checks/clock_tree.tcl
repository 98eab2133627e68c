# Insertion delay and skew of smp_clk over every sink of both levels, one corner a run

source checks/flat_design.tcl

need_env clock-tree {CHECK_CORNER}
set corner $::env(CHECK_CORNER)
set item "clock-tree $corner"
load_flat $item $corner
read_mode $item func

# Requirements, and the plan's budgets at the slow corner
set insertion_limit 5.1
set skew_limit 0.8
set budget(pin) 1.5
set budget(pin_match) 0.1
set budget(inside) 2.8
set budget(inside_spread) 0.3
set budget(top_offset) 0.15

# Clock network: every pin that smp_clk reaches, through clock gates, up to register clock pins
set port [get_ports smp_clk]
foreach pin [get_fanout -from $port -flat -trace_arcs all] {
  set network([get_full_name $pin]) 1
}
if { [array size network] < 2 } {
  stop $item "smp_clk reaches nothing"
}

proc next_pins { pin } {
  set name [get_full_name $pin]
  set found {}
  foreach next [get_fanout -from $pin -pin_levels 1 -flat -trace_arcs all] {
    set next_name [get_full_name $next]
    if { $next_name ne $name && [info exists ::network($next_name)] } {
      lappend found $next
    }
  }
  return $found
}

proc partition_of { name } {
  foreach partition $::env(CHECK_PARTITIONS) {
    if { [string match $partition/* $name] } {
      return $partition
    }
  }
  return ""
}

# Arrivals of the rising edge, late and early, derates included
proc arrivals { pin } {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { ![string is double -strict $late] || ![string is double -strict $early] } {
    stop $::item "no clock arrival at [get_full_name $pin]"
  }
  return [list $late $early]
}

# Walk down from a driver and return {late early late_sink early_sink} of its subtree. Two sinks
# in different branches of the driver share the path up to it, so their skew gets its late and
# early difference back as common-path credit.
set worst_skew {0.0 "" ""}
set sinks {}
set other_loads 0
proc walk { driver } {
  lassign [arrivals $driver] driver_late driver_early
  set credit [expr { $driver_late - $driver_early }]
  set driver_partition [partition_of [get_full_name $driver]]
  set branches {}
  foreach load [next_pins $driver] {
    set name [get_full_name $load]
    set partition [partition_of $name]
    if { $partition ne "" && $driver_partition eq "" } {
      lappend ::entry($partition) [lindex [arrivals $load] 0]
    }
    if { [get_property [get_property $load instance] is_macro] } {
      set outputs {}
    } else {
      set outputs [next_pins $load]
    }
    if { [llength $outputs] > 0 } {
      foreach output $outputs {
        lappend branches [walk $output]
      }
    } elseif { [get_property $load is_register_clock] || [get_property $load is_clock] } {
      lassign [arrivals $load] late early
      lappend ::sinks [list $name $late $early]
      lappend branches [list $late $early $name $name]
    } else {
      incr ::other_loads
    }
  }
  if { [llength $branches] == 0 } {
    stop $::item "clock driver [get_full_name $driver] reaches no sink"
  }

  # Latest sink of one branch against the earliest of another
  set by_late [lsort -real -decreasing -index 0 $branches]
  set by_early [lsort -real -increasing -index 1 $branches]
  if { [llength $branches] > 1 } {
    foreach late_branch [lrange $by_late 0 1] {
      foreach early_branch [lrange $by_early 0 1] {
        if { $late_branch eq $early_branch } {
          continue
        }
        set skew [expr { [lindex $late_branch 0] - [lindex $early_branch 1] - $credit }]
        if { $skew > [lindex $::worst_skew 0] } {
          set ::worst_skew [list $skew [lindex $late_branch 2] [lindex $early_branch 3]]
        }
      }
    }
  }
  return [list [lindex $by_late 0 0] [lindex $by_early 0 1] [lindex $by_late 0 2] [lindex $by_early 0 3]]
}
lassign [walk $port] insertion earliest latest_sink earliest_sink

# Requirements
set macros [llength [lsearch -all -regexp [lmap sink $sinks { lindex $sink 0 }] {_macro/}]]
puts [format "      sinks %d (%d SRAM clock pins), other loads %d" [llength $sinks] $macros $other_loads]
set text [format "%.3f ns at %s (limit %.1f)" $insertion $latest_sink $insertion_limit]
if { $insertion > $insertion_limit } {
  fail "$item insertion" $text
} else {
  pass "$item insertion" $text
}
lassign $worst_skew skew late_sink early_sink
set text [format "%.3f ns with common-path credit, %s late against %s early (limit %.1f)" $skew $late_sink $early_sink $skew_limit]
if { $skew > $skew_limit } {
  fail "$item skew" $text
} else {
  pass "$item skew" $text
}

# Plan's budgets, on late arrivals at the slow corner
proc judge { name value limit text } {
  if { $value > $limit } {
    fail "$::item budget $name" $text
  } else {
    pass "$::item budget $name" $text
  }
}
if { $corner eq "slow" } {
  set pins {}
  set partition_sinks {}
  foreach partition $::env(CHECK_PARTITIONS) {
    if { ![info exists entry($partition)] } {
      stop $item "no clock enters $partition"
    }
    set pin [tcl::mathfunc::max {*}$entry($partition)]
    lappend pins $pin
    set inside [lmap sink $sinks { if { [partition_of [lindex $sink 0]] eq $partition } { lindex $sink 1 } else continue }]
    if { [llength $inside] == 0 } {
      stop $item "no sink in $partition"
    }
    lappend partition_sinks {*}$inside
    set latest [tcl::mathfunc::max {*}$inside]
    set spread [expr { $latest - [tcl::mathfunc::min {*}$inside] }]
    judge "$partition pin" $pin $budget(pin) [format "%.3f ns from the clock pin to the partition's first clock cell (budget %.1f)" $pin $budget(pin)]
    judge "$partition inside" [expr { $latest - $pin }] $budget(inside) \
      [format "%.3f ns from there to its latest sink (budget %.1f)" [expr { $latest - $pin }] $budget(inside)]
    judge "$partition spread" $spread $budget(inside_spread) [format "%.3f ns over its %d sinks (budget %.1f)" $spread [llength $inside] $budget(inside_spread)]
  }
  set match [expr { [tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins] }]
  judge "pin match" $match $budget(pin_match) [format "%.3f ns between the partitions' clock entries (budget %.1f)" $match $budget(pin_match)]

  set mean [expr { [tcl::mathop::+ {*}$partition_sinks] / [llength $partition_sinks] }]
  set offset 0.0
  set offset_sink ""
  foreach sink $sinks {
    lassign $sink name late
    if { [partition_of $name] eq "" && abs($late - $mean) >= $offset } {
      set offset [expr { abs($late - $mean) }]
      set offset_sink "$name at [format %.3f $late]"
    }
  }
  judge "top sinks" $offset $budget(top_offset) \
    [format "%.3f ns from the partitions' mean of %.3f ns, %s (budget %.2f)" $offset $mean $offset_sink $budget(top_offset)]
}
exit [expr { $failures > 0 }]
