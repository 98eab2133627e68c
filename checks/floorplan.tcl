# Floorplan and scan targets of a placed level, run in the place-and-route tool

set failures {}

proc fail { item text } {
  lappend ::failures $item
  puts "FAIL  $item: $text"
}

proc pass { item text } {
  puts "pass  $item: $text"
}

proc figure { name value } {
  puts [format "      %-32s %s" $name $value]
}

foreach name {CHECK_LEVEL CHECK_DEF PDK_ROOT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
}
set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
if { $level ni {olc_partition fantail_olc} } {
  error "unknown level $level"
}
if { ![file isfile $def_file] } {
  error "no DEF $def_file"
}

# Targets of each level
set target(olc_partition,chains) 4
set target(fantail_olc,chains) 20
set target(chain_length) 3000
set target(top_signal_layer) Metal5
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Flow settings, where the level has them
set settings_file ""
if { [info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne "" } {
  set settings_file $::env(CHECK_SETTINGS)
  if { ![file isfile $settings_file] } {
    error "no settings file $settings_file"
  }
  source $settings_file
}

# Views
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef $kit_dir/sg13g2_sram/lef/$macro.lef
}
if { [info exists ::env(CHECK_MACRO_LEFS)] } {
  foreach lef $::env(CHECK_MACRO_LEFS) {
    if { ![file isfile $lef] } {
      error "no LEF $lef"
    }
    read_lef $lef
  }
}
read_def $def_file

set block [ord::get_db_block]
if { $block eq "NULL" || [llength [$block getInsts]] == 0 } {
  error "$def_file holds no placed design"
}
set dbu [$block getDbUnitsPerMicron]
puts "floorplan check of $level on $def_file"

proc microns { value } {
  return [expr { double($value) / $::dbu }]
}

proc box_of { object } {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps { a b } {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr { $ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2 }]
}

# Area of a union of rectangles, in um2, by coordinate compression
proc union_area { rects } {
  set xs {}
  set ys {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    lappend xs $x1 $x2
    lappend ys $y1 $y2
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
    foreach y1 [lrange $ys 0 end-1] y2 [lrange $ys 1 end] {
      foreach rect $rects {
        if { [overlaps [list $x1 $y1 $x2 $y2] $rect] } {
          set area [expr { $area + [microns [expr { $x2 - $x1 }]] * [microns [expr { $y2 - $y1 }]] }]
          break
        }
      }
    }
  }
  return $area
}

proc clip { rect bounds } {
  lassign $rect x1 y1 x2 y2
  lassign $bounds bx1 by1 bx2 by2
  return [list [expr { max($x1, $bx1) }] [expr { max($y1, $by1) }] [expr { min($x2, $bx2) }] [expr { min($y2, $by2) }]]
}

# Edge of the instance's box nearest to the centre of its signal pins
proc pin_edge { inst } {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
      continue
    }
    lassign [box_of $iterm] x1 y1 x2 y2
    set sum_x [expr { $sum_x + ($x1 + $x2) / 2.0 }]
    set sum_y [expr { $sum_y + ($y1 + $y2) / 2.0 }]
    incr count
  }
  if { $count == 0 } {
    error "[$inst getName] has no signal pins"
  }
  set x [expr { $sum_x / $count }]
  set y [expr { $sum_y / $count }]
  lassign [box_of $inst] x1 y1 x2 y2
  set distances [list [list south [expr { $y - $y1 }]] [list north [expr { $y2 - $y }]] \
    [list west [expr { $x - $x1 }]] [list east [expr { $x2 - $x }]]]
  return [lindex [lsort -real -index 1 $distances] 0 0]
}

proc rect_of { rect } {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

set die [rect_of [$block getDieArea]]
set core [rect_of [$block getCoreArea]]
lassign $die die_x1 die_y1 die_x2 die_y2
lassign $core core_x1 core_y1 core_x2 core_y2

# Instances by kind
set macro_insts {}
set srams {}
set partitions {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macro_insts $inst
    if { [string match RM_IHPSG13_* [$master getName]] } {
      lappend srams $inst
    } elseif { [$master getName] eq "olc_partition" } {
      lappend partitions $inst
    }
  } elseif { [$master getType] ne "CORE_SPACER" } {
    lappend cells $inst
  }
}
foreach inst [concat $macro_insts $cells] {
  if { [$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER} } {
    fail placement "[$inst getName] is not placed"
    break
  }
}

# Keep-outs: hard placement blockages and instance halos. A soft blockage only steers placement, so
# it counts as a keep-out where it marks the notch or surrounds an SRAM, and the count of cells
# inside keep-outs below is what holds it.
set keepouts {}
set blockages {}
set soft 0
foreach blockage [$block getBlockages] {
  lappend blockages [box_of $blockage]
  if { [$blockage isSoft] } {
    incr soft
  } else {
    lappend keepouts [box_of $blockage]
  }
}
foreach inst $macro_insts {
  set halo [$inst getHalo]
  if { $halo ne "NULL" } {
    lassign [box_of $inst] x1 y1 x2 y2
    set rect [list [expr { $x1 - [$halo xMin] }] [expr { $y1 - [$halo yMin] }] \
      [expr { $x2 + [$halo xMax] }] [expr { $y2 + [$halo yMax] }]]
    lappend blockages $rect
    lappend keepouts $rect
  }
}
figure placement_blockages [llength $blockages]
figure soft_blockages $soft

# Notch of the top: the largest blockage in the north-east corner of the die
set notch {}
if { $level eq "fantail_olc" } {
  set largest 0
  foreach rect $blockages {
    lassign $rect x1 y1 x2 y2
    set area [expr { double($x2 - $x1) * ($y2 - $y1) }]
    if { $x2 == $die_x2 && $y2 == $die_y2 && $area > $largest } {
      set notch $rect
      set largest $area
    }
  }
  if { $notch eq "" } {
    error "no blockage marks the notch in the north-east corner"
  }
  lappend keepouts $notch
  figure notch_um [format "x >= %.2f, y >= %.2f" [microns [lindex $notch 0]] [microns [lindex $notch 1]]]
}

# Keep-out of each SRAM: the smallest blockage that holds it and reaches beyond it
set around_of [dict create]
foreach inst $srams {
  lassign [box_of $inst] x1 y1 x2 y2
  set around ""
  foreach rect $blockages {
    lassign $rect kx1 ky1 kx2 ky2
    if { $kx1 <= $x1 && $ky1 <= $y1 && $kx2 >= $x2 && $ky2 >= $y2 && ($kx1 < $x1 || $ky1 < $y1 || $kx2 > $x2 || $ky2 > $y2) } {
      if { $around eq "" || [union_area [list $rect]] < [union_area [list $around]] } {
        set around $rect
      }
    }
  }
  dict set around_of $inst $around
  if { $around ne "" && $around ni $keepouts } {
    lappend keepouts $around
  }
}

# Utilization as placed, after repair, reported only: a partition's start is judged by
# checks/utilization.tcl
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr { $cell_area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
}
set taken {}
foreach rect [concat [lmap inst $macro_insts { box_of $inst }] $keepouts] {
  lappend taken [clip $rect $core]
}
set core_area [expr { [microns [expr { $core_x2 - $core_x1 }]] * [microns [expr { $core_y2 - $core_y1 }]] }]
set free_area [expr { $core_area - [union_area $taken] }]
if { $free_area <= 0 } {
  error "no free core area"
}
set utilization [expr { $cell_area / $free_area }]
figure cell_area_um2 [format %.1f $cell_area]
figure free_core_um2 [format %.1f $free_area]
figure utilization_free_core [format %.3f $utilization]

# Keep-outs around every SRAM, wider on its pin side, and no cell inside one
set halo_pin 0.0
set halo_other 0.0
if { [info exists macros(halo_pin_side)] } {
  set halo_pin $macros(halo_pin_side)
  set halo_other $macros(halo_other_side)
}
set tolerance 1
foreach inst $srams {
  set name [$inst getName]
  lassign [box_of $inst] x1 y1 x2 y2
  set around [dict get $around_of $inst]
  if { $around eq "" } {
    fail keepout "$name has no keep-out around it"
    continue
  }
  lassign $around kx1 ky1 kx2 ky2
  set margin(south) [list [microns [expr { $y1 - $ky1 }]] [expr { $ky1 <= $core_y1 + $tolerance }]]
  set margin(north) [list [microns [expr { $ky2 - $y2 }]] [expr { $ky2 >= $core_y2 - $tolerance }]]
  set margin(west) [list [microns [expr { $x1 - $kx1 }]] [expr { $kx1 <= $core_x1 + $tolerance }]]
  set margin(east) [list [microns [expr { $kx2 - $x2 }]] [expr { $kx2 >= $core_x2 - $tolerance }]]
  set edge [pin_edge $inst]
  set faults {}
  foreach side {south north west east} {
    lassign $margin($side) width at_edge
    set wanted [expr { $side eq $edge ? $halo_pin : $halo_other }]
    if { !$at_edge && ($width <= 0 || $width < $wanted - 0.01) } {
      lappend faults [format "%s %.2f um (at least %.2f)" $side $width [expr { max($wanted, 0.01) }]]
    }
    if { $side ne $edge && !$at_edge && [lindex $margin($edge) 1] == 0 && $width > [lindex $margin($edge) 0] } {
      lappend faults [format "%s %.2f um is wider than the pin side" $side $width]
    }
  }
  if { [llength $faults] } {
    fail keepout "$name: [join $faults {, }]"
  } else {
    pass keepout [format "%s: pins %s, keep-out %.1f/%.1f/%.1f/%.1f um S/N/W/E" $name $edge \
      [lindex $margin(south) 0] [lindex $margin(north) 0] [lindex $margin(west) 0] [lindex $margin(east) 0]]
  }
}
set intruders 0
foreach inst $cells {
  set box [box_of $inst]
  foreach rect $keepouts {
    if { [overlaps $box $rect] } {
      if { $intruders < 5 } {
        fail keepout "[$inst getName] lies in a keep-out"
      }
      incr intruders
      break
    }
  }
}
figure cells_in_keepouts $intruders

# Pin sides
proc side_of { bterm } {
  lassign [box_of $bterm] x1 y1 x2 y2
  lassign $::die die_x1 die_y1 die_x2 die_y2
  if { $::notch ne "" } {
    lassign $::notch notch_x notch_y
    if { $y2 == $notch_y && $x1 >= $notch_x && $x2 <= $die_x2 } {
      return notch
    }
  }
  if { $y2 == $die_y2 } { return north }
  if { $y1 == $die_y1 } { return south }
  if { $x1 == $die_x1 } { return west }
  if { $x2 == $die_x2 } { return east }
  return inside
}

if { $level eq "olc_partition" } {
  # East part of the north edge: east of the SRAMs along that edge
  set north_end ""
  foreach inst $srams {
    lassign [box_of $inst] x1 y1 x2 y2
    if { $y2 >= $core_y2 - $tolerance } {
      set north_end [expr { $north_end eq "" ? $x2 : max($north_end, $x2) }]
    }
  }
  if { $north_end eq "" } {
    fail pins "no SRAM lies along the north edge, so its east part is not defined"
    set north_end $die_x2
  }
} else {
  set rules {
    {smp_clk smp_rst_n smp_data*} south
    {dump_* apb_*} notch
    {scan_*} west
  }
}
set misplaced 0
set counted 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {SIGNAL CLOCK RESET SCAN} } {
    continue
  }
  set name [$bterm getName]
  if { [llength [$bterm getBPins]] == 0 } {
    fail pins "$name has no pin shape"
    incr misplaced
    continue
  }
  incr counted
  set side [side_of $bterm]
  if { $level eq "olc_partition" } {
    lassign [box_of $bterm] x1
    set good [expr { $side eq "north" && $x1 >= $north_end }]
    set wanted "north edge east of [format %.1f [microns $north_end]] um"
  } else {
    set wanted ""
    foreach {patterns edge} $rules {
      foreach pattern $patterns {
        if { [string match $pattern $name] } {
          set wanted $edge
        }
      }
    }
    if { $wanted eq "" } {
      fail pins "$name has no edge in the plan"
      incr misplaced
      continue
    }
    set good [expr { $side eq $wanted }]
  }
  if { !$good } {
    if { $misplaced < 10 } {
      fail pins "$name on $side, planned $wanted"
    }
    incr misplaced
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { $layer ni $signal_layers } {
        fail layers "pin $name on $layer"
      }
    }
  }
}
if { $misplaced == 0 } {
  pass pins "$counted signal pins on their planned edges"
}

# Macro orientation
if { $level eq "olc_partition" } {
  set placements {
    RM_IHPSG13_1P_256x64_c2_bm_bist {south north}
    RM_IHPSG13_1P_256x32_c2_bm_bist {north south}
  }
  foreach inst $srams {
    set master [[$inst getMaster] getName]
    if { ![dict exists $placements $master] } {
      fail macros "[$inst getName] ($master) has no place in the plan"
      continue
    }
    lassign [dict get $placements $master] along facing
    lassign [box_of $inst] x1 y1 x2 y2
    set at [expr { $along eq "south" ? $y1 <= $core_y1 + $tolerance : $y2 >= $core_y2 - $tolerance }]
    set edge [pin_edge $inst]
    set text "[$inst getName] [$inst getOrient], along the $along edge [expr { $at ? {yes} : {no} }], pins face $edge"
    if { $at && $edge eq $facing } {
      pass macros $text
    } else {
      fail macros "$text (planned: along the $along edge, pins facing $facing)"
    }
  }
  if { [llength $srams] != 3 } {
    fail macros "[llength $srams] SRAMs, the plan has 3"
  }
} else {
  if { [llength $partitions] != 4 } {
    fail macros "[llength $partitions] partitions, the plan has 4"
  } else {
    set centre_x 0.0
    set centre_y 0.0
    foreach inst $partitions {
      lassign [box_of $inst] x1 y1 x2 y2
      set centre_x [expr { $centre_x + ($x1 + $x2) / 8.0 }]
      set centre_y [expr { $centre_y + ($y1 + $y2) / 8.0 }]
    }
    foreach inst $partitions {
      lassign [box_of $inst] x1 y1 x2 y2
      set east [expr { ($x1 + $x2) / 2.0 > $centre_x }]
      set north [expr { ($y1 + $y2) / 2.0 > $centre_y }]
      set planned [lindex {R0 MY MX R180} [expr { $east + 2 * $north }]]
      set corner [lindex {south-west south-east north-west north-east} [expr { $east + 2 * $north }]]
      if { [$inst getOrient] eq $planned } {
        pass macros "[$inst getName] $planned in the $corner"
      } else {
        fail macros "[$inst getName] [$inst getOrient] in the $corner, planned $planned"
      }
    }
  }
  foreach inst $srams {
    pass macros "[$inst getName] [[$inst getMaster] getName] [$inst getOrient], pins face [pin_edge $inst] (reported)"
  }
  if { [llength $srams] != 4 } {
    fail macros "[llength $srams] SRAMs in the top, the plan has 4"
  }
}

# Scan chains
proc is_scan_flop { inst } {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc single_stage { inst } {
  set inputs 0
  set outputs {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
      continue
    }
    if { [$iterm isInputSignal] } {
      incr inputs
    } elseif { [$iterm isOutputSignal] } {
      lappend outputs $iterm
    }
  }
  if { $inputs == 1 && [llength $outputs] == 1 } {
    return [lindex $outputs 0]
  }
  return ""
}

# Scan loads of a net, through buffers and inverters: {kind object} for flops, partitions and ports
proc scan_loads { net } {
  set found {}
  set waiting [list $net]
  set seen {}
  while { [llength $waiting] } {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    if { $net eq "NULL" || [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { [is_scan_flop $inst] } {
        if { $pin eq "SCD" } {
          lappend found [list flop $inst]
        }
      } elseif { [[$inst getMaster] getName] eq "olc_partition" } {
        if { [string match scan_in* $pin] } {
          lappend found [list partition $iterm]
        }
      } elseif { [set output [single_stage $inst]] ne "" } {
        lappend waiting [$output getNet]
      }
    }
  }
  return $found
}

# Root clock port of a register's clock pin, through buffers, inverters and clock gates
proc clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 100 && $net ne "NULL" } { incr depth } {
    if { [dict exists $::roots $net] } {
      return [dict get $::roots $net]
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        dict set ::roots $net [$bterm getName]
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver $other
      }
    }
    if { $driver eq "" } {
      return "undriven"
    }
    set inst [$driver getInst]
    set clock_input [$inst findITerm CLK]
    if { $clock_input ne "NULL" && ![is_scan_flop $inst] } {
      set net [$clock_input getNet]
    } elseif { [single_stage $inst] ne "" } {
      foreach other [$inst getITerms] {
        if { [$other isInputSignal] && [[$other getMTerm] getSigType] eq "SIGNAL" } {
          set net [$other getNet]
        }
      }
    } else {
      return "[[$inst getMaster] getName] [$inst getName]"
    }
  }
  return "unknown"
}

set roots [dict create]
set chained [dict create]
set chains 0
set inputs {}
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] eq "INPUT" && [regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } {
    lappend inputs [list $index $bterm]
  }
}
set ends {}
foreach item [lsort -integer -index 0 $inputs] {
  lassign $item index bterm
  set name [$bterm getName]
  set length 0
  set clocks {}
  set through {}
  set net [$bterm getNet]
  set end ""
  while { $end eq "" } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      fail chains "$name: [llength $loads] scan loads after $length flops, one expected"
      break
    }
    lassign [lindex $loads 0] kind object
    if { $kind eq "port" } {
      set end [$object getName]
    } elseif { $kind eq "partition" } {
      set inst [$object getInst]
      set pin [string map {scan_in scan_out} [[$object getMTerm] getName]]
      lappend through "[$inst getName]/$pin"
      set net [[$inst findITerm $pin] getNet]
    } else {
      if { [dict exists $chained $object] } {
        fail chains "$name: [$object getName] is already on a chain"
        break
      }
      dict set chained $object $name
      incr length
      dict set clocks [clock_root [$object findITerm CLK]] 1
      set net "NULL"
      foreach iterm [$object getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [scan_loads [$iterm getNet]]] } {
          set net [$iterm getNet]
        }
      }
    }
  }
  if { $end eq "" } {
    continue
  }
  incr chains
  lappend ends $end
  set clock_list [dict keys $clocks]
  set text "$name to $end, $length flops"
  if { [llength $through] } {
    append text " here, through [join $through {, }]"
  }
  if { [llength $clock_list] } {
    append text ", clock [join $clock_list {, }]"
  }
  if { [llength $clock_list] > 1 } {
    fail chains "$text: more than one clock"
  } elseif { $length > $target(chain_length) } {
    fail chains "$text: longer than $target(chain_length)"
  } elseif { $length == 0 && [llength $through] == 0 } {
    fail chains "$text: empty"
  } elseif { $level eq "fantail_olc" && $index == 19 && $clock_list ne "apb_pclk" } {
    fail chains "$text: chain 19 is the APB clock's"
  } elseif { $level eq "fantail_olc" && $index >= 16 && $index < 19 && $clock_list ne "smp_clk" } {
    fail chains "$text: chains 16 to 18 are the sample clock's"
  } elseif { $level eq "fantail_olc" && $index < 16 && [llength $through] != 1 } {
    fail chains "$text: chains 0 to 15 pass one partition"
  } else {
    pass chains $text
  }
}
if { [llength [lsort -unique $ends]] != [llength $ends] } {
  fail chains "two chains end on one port"
}
if { $chains != $target($level,chains) } {
  fail chains "$chains chains traced, the plan has $target($level,chains)"
}
set loose 0
set plain 0
foreach inst $cells {
  if { [is_scan_flop $inst] } {
    if { ![dict exists $chained $inst] } {
      if { $loose < 5 } {
        fail chains "scan flop [$inst getName] is on no chain"
      }
      incr loose
    }
  } elseif { [string match sg13g2_df* [[$inst getMaster] getName]] } {
    if { $plain < 5 } {
      fail chains "[$inst getName] is no scan flop"
    }
    incr plain
  }
}
figure scan_flops_chained [dict size $chained]
figure scan_flops_off_chains $loose
figure flops_without_scan $plain
if { [info exists scan(max_length)] && $scan(max_length) > $target(chain_length) } {
  fail chains "the flow allows chains of $scan(max_length) flops"
}

# Routing layers
if { [info exists routing(signal_layers)] } {
  set highest [lindex [split $routing(signal_layers) -] end]
  if { $highest ne $target(top_signal_layer) } {
    fail layers "the flow routes signals up to $highest, the plan to $target(top_signal_layer)"
  }
}
set channel [open $def_file r]
set in_nets 0
set wires_above 0
while { [gets $channel line] >= 0 } {
  if { [regexp {^\s*NETS\s+\d+} $line] } {
    set in_nets 1
  } elseif { [regexp {^\s*END\s+NETS} $line] } {
    set in_nets 0
  } elseif { $in_nets } {
    foreach {all layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)} $line] {
      if { $layer ni $signal_layers } {
        if { $wires_above < 5 } {
          fail layers "signal wire on $layer: [string trim $line]"
        }
        incr wires_above
      }
    }
  }
}
close $channel
figure signal_wires_above_top_layer $wires_above
if { [lsearch -glob $failures layers] < 0 } {
  pass layers "signal pins and wires on Metal1 to $target(top_signal_layer)"
}

# Verdict
set failed [llength [lsort -unique $failures]]
set checked [llength {keepout pins macros chains layers}]
puts "floorplan check $level: [expr { $checked - $failed }] passed, $failed failed"
if { $failed } {
  exit 1
}
