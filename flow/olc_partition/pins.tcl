# Interface pins on the north edge, east of the dump SRAMs

source flow/common/stage.tcl
open_stage

# East end of the SRAMs along the north edge
set core [[block] getCoreArea]
set die [[block] getDieArea]
set north_end [microns [$core xMin]]
foreach inst [[block] getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] && [$box yMax] == [$core yMax] } {
    set north_end [expr { max($north_end, [microns [$box xMax]]) }]
  }
}
set pin_start [expr { $north_end + $macros(halo_other_side) }]
set pin_end [expr { [microns [$die xMax]] - $pins(corner_avoidance) }]

# Every port in that stretch, the clock at the corner
set ports {}
foreach bterm [[block] getBTerms] {
  if { [$bterm getSigType] eq "SIGNAL" && [$bterm getName] ne $pins(clock) } {
    lappend ports [$bterm getName]
  }
}
set clock_start [expr { $pin_end - $pins(clock_span) }]
set_io_pin_constraint -pin_names $pins(clock) -region top:$clock_start-$pin_end
set_io_pin_constraint -pin_names $ports -region top:$pin_start-$clock_start
place_pins -hor_layers $pins(horizontal_layers) -ver_layers $pins(vertical_layers) \
  -corner_avoidance $pins(corner_avoidance)

write_figures $report_dir/pins.txt [list \
  ports [expr { [llength $ports] + 1 }] \
  north_stretch_um [format "%.2f-%.2f" $pin_start $pin_end] \
  clock_stretch_um [format "%.2f-%.2f" $clock_start $pin_end]]

save_stage
