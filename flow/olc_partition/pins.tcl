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

# The clock pin at twice the minimum width, so that the top's trunk keeps its width onto the pin
set pitch 0.96
set edge_y [microns [$die yMax]]
set clock_x [expr { $pitch * floor(($clock_start + $pin_end) / 2 / $pitch) }]
place_pin -pin_name $pins(clock) -layer Metal2 -location [list $clock_x $edge_y] -pin_size $pins(clock_size) \
  -force_to_die_boundary

# Response chain next to the clock, each answer bit's input and output on one spot
# The copies face each other in pairs across the horizontal channel at the same x, so a hop within a
# pair crosses the channel with a one-track jog, and the hop across the grid centre stays short. Spread
# over the stretch, the chain's hops took the same gcells and overflowed the channel.
set chain_pairs [list rsp_in_valid rsp_out_valid]
for {set bit 0} {$bit < 32} {incr bit} {
  lappend chain_pairs "rsp_in_data\[$bit\]" "rsp_out_data\[$bit\]"
}

# Spots on every other vertical track, input on Metal2 and output on Metal4
set x [expr { $pitch * floor($clock_start / $pitch) - $pitch }]
foreach {input output} $chain_pairs {
  place_pin -pin_name $input -layer Metal2 -location [list $x $edge_y] -pin_size {0.2 0.72} -force_to_die_boundary
  place_pin -pin_name $output -layer Metal4 -location [list $x $edge_y] -pin_size {0.2 0.72} -force_to_die_boundary
  set x [expr { $x - $pitch }]
}
set chain_start [expr { $x + $pitch / 2 }]
set ports [lmap port $ports { expr { [string match rsp_* $port] ? [continue] : $port } }]

set_io_pin_constraint -pin_names $ports -region top:$pin_start-$chain_start
place_pins -hor_layers $pins(horizontal_layers) -ver_layers $pins(vertical_layers) \
  -corner_avoidance $pins(corner_avoidance)

write_figures $report_dir/pins.txt [list \
  ports [expr { [llength $ports] + [llength $chain_pairs] + 1 }] \
  north_stretch_um [format "%.2f-%.2f" $pin_start $pin_end] \
  clock_stretch_um [format "%.2f-%.2f" $clock_start $pin_end] \
  chain_stretch_um [format "%.2f-%.2f" $chain_start $clock_start]]

save_stage
