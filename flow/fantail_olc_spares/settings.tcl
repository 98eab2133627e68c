# Top spare cells: release 1.1's settings (ECO 1's, which hold the release's), and the spares'
# own. The plan's Spare cells section derives each value.

source flow/fantail_olc_eco1/settings.tcl

# One group: the kinds of ECO 1's copied cones and the design's register, two drive strengths of
# inverter and buffer
set spare(mix) {
  sg13g2_sdfrbpq_1 2
  sg13g2_inv_1 2
  sg13g2_inv_4 1
  sg13g2_buf_1 1
  sg13g2_buf_4 1
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_nor2b_1 1
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_a22oi_1 1
  sg13g2_xor2_1 1
  sg13g2_xnor2_1 1
  sg13g2_mux2_1 1
}
# Every input tied low, within the cells' Liberty fanout limit of 8
set spare(tie_cell) sg13g2_tielo
set spare(tie_pin) L_LO
set spare(tie_fanout) 8
set spare(tie_layers) Metal1-Metal2

# Pattern: grid, keep-outs, reach
set spare(pitch) {350.0 300.0}
set spare(origin) {217.0 150.0}
set spare(clearance) 10.0
set spare(keepout_cells) [list $tree(trunk_cell)]
set spare(window) 30.0
# Width of the square round a group's anchor in which its free sites are counted
set spare(anchor_box) 16.0
# Greatest distance in x and in y of a group's cells from its anchor
set spare(group_radius) 30.0
set spare(dense_factor) 1.2
set spare(reach_um) 400.0
set spare(prefix) spare_
# Rounds in which neighbours that break a rule beside the tie wires keep the router's wiring
set spare(restore_rounds) 8
# Rounds in which tie nets that the router took off the tie layers are routed again
set spare(layer_rounds) 10
