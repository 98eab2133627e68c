# Partition grid: Metal1 rails, Metal5 and TopMetal1 straps, supply pins on TopMetal1

source flow/common/stage.tcl
open_stage

# Supplies
foreach pin $kit(power_pins) {
  add_global_connection -net $grid(power_net) -pin_pattern "^[string map {! \\!} $pin]$" -power
}
foreach pin $kit(ground_pins) {
  add_global_connection -net $grid(ground_net) -pin_pattern "^[string map {! \\!} $pin]$" -ground
}
global_connect
set_voltage_domain -name CORE -power $grid(power_net) -ground $grid(ground_net)

# Core grid; Metal5 runs parallel to the rails, so the rails go straight up to the top layer
define_pdn_grid -name core -voltage_domains CORE -pins $grid(top_layer)
add_pdn_stripe -grid core -layer Metal1 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer $grid(top_layer) -width $grid(top_width) -pitch $grid(top_pitch) \
  -offset $grid(top_offset)
add_pdn_connect -grid core -layers [list Metal1 $grid(top_layer)]

# SRAMs: Metal5 straps across their Metal4 supply pins
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo $grid(macro_halo)
add_pdn_stripe -grid sram -layer Metal5 -width $grid(macro_metal5_width) -pitch $grid(macro_metal5_pitch) \
  -offset $grid(macro_metal5_offset)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $grid(top_layer)]

pdngen
check_power_grid -net $grid(power_net)
check_power_grid -net $grid(ground_net)

# Share of a strap layer's track length that supply wires and their spacing take
proc layer_share { layer_name } {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set horizontal [expr { [$layer getDirection] eq "HORIZONTAL" }]
  set spacing [$layer getSpacing]
  set core [[block] getCoreArea]
  set taken 0.0
  foreach net [[block] getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox isVia] || [$sbox getTechLayer] ne $layer } {
          continue
        }
        if { $horizontal } {
          set taken [expr { $taken + double([$sbox dx]) * ([$sbox dy] + 2 * $spacing) }]
        } else {
          set taken [expr { $taken + double([$sbox dy]) * ([$sbox dx] + 2 * $spacing) }]
        }
      }
    }
  }
  return [expr { $taken / ([$core dx] * double([$core dy])) }]
}

# Metal5 share over an SRAM
proc pattern_share { width pitch } {
  set spacing [microns [[[[ord::get_db] getTech] findLayer Metal5] getSpacing]]
  return [expr { 2 * ($width + 2 * $spacing) / $pitch }]
}

set top_share [layer_share $grid(top_layer)]
set metal5_share [layer_share Metal5]
set metal5_densest [pattern_share $grid(macro_metal5_width) $grid(macro_metal5_pitch)]
write_figures $report_dir/grid.txt [list \
  [string tolower $grid(top_layer)]_share [format %.3f $top_share] \
  metal5_share [format %.3f $metal5_share] \
  metal5_densest_share [format %.3f $metal5_densest]]
if { $top_share > $grid(top_layer_share_max) } {
  error "$grid(top_layer) straps take [format %.0f [expr { 100 * $top_share }]]% of the layer"
}
if { 1 - $metal5_densest < $grid(metal5_free_min) } {
  error "Metal5 straps leave only [format %.0f [expr { 100 * (1 - $metal5_densest) }]]% of the tracks"
}

save_stage
