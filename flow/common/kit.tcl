# IHP SG13G2 views and wire values

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit(tech_lef) $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set kit(cell_lef) $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set kit(cell_lib,slow) $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set kit(cell_lib,fast) $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set kit(cell_lib,typ) $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set kit(macro_corner,slow) slow_1p08V_125C
set kit(macro_corner,fast) fast_1p32V_m55C
set kit(macro_corner,typ) typ_1p20V_25C
set kit(site) CoreSite
set kit(tie_pins) {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO}
set kit(power_pins) {VDD VDDARRAY! VDD!}
set kit(ground_pins) {VSS VSS!}

# Layer values per um, from the kit's own place-and-route set-up
set kit(layer_rc) {
  Metal1 8.54576e-03 1e-10
  Metal2 2.53519e-03 1.69121e-04
  Metal3 1.54329e-03 1.82832e-04
  Metal4 6.31424e-04 1.66454e-04
  Metal5 6.84051e-04 8.57431e-05
}
set kit(via_resistance) {
  Via1 2.0e-3
  Via2 2.0e-3
  Via3 2.0e-3
  Via4 2.0e-3
  TopVia1 0.4e-3
  TopVia2 0.22e-3
}

# Layouts and the stream layer map
set kit(cell_gds) $kit_dir/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set kit(layer_tech) $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt
set kit(layer_map) $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
# The SRAMs' bit-cell kit holds cells without layers of their own
set kit(gds_allow_empty) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}

# Extraction rules, nominal, with the spread of the kit's other rule sets on capacitance
set kit(extraction_rules) $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set kit(capacitance_scale,slow) 1.12
set kit(capacitance_scale,typ) 1.0
set kit(capacitance_scale,fast) 0.88

# Tracks on the cells' grid
set kit(tracks) {
  Metal1 0.48 0.42
  Metal2 0.48 0.42
  Metal3 0.48 0.42
  Metal4 0.48 0.42
  Metal5 0.48 0.42
  TopMetal1 2.28 2.28
  TopMetal2 4.00 4.00
}
set kit(track_offsets) {
  TopMetal1 1.64
  TopMetal2 2.00
}
