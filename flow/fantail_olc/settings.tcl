# Top layout settings, by stage

# Floorplan
set floorplan(channel_max) 40.0
set floorplan(notch_height_share) 0.4
set floorplan(partition) olc_partition
# Cell-free column at the mouth of the horizontal channel, up to the branch buffer: width into the
# arm, reach above and below
set floorplan(neck_width) 6.0
set floorplan(neck_reach) 20.0

# Macros
set macros(queue) RM_IHPSG13_1P_512x64_c2_bm_bist
set macros(bias) RM_IHPSG13_1P_256x32_c2_bm_bist
set macros(halo_pin_side) 12.0
set macros(halo_other_side) 4.0
# Rows between the two dump queue SRAMs, for their registers
set macros(queue_channel) 110.0
set macros(partition_keepout) 2.0

# Pins
set pins(vertical_layers) {Metal2 Metal4}
set pins(horizontal_layers) {Metal3 Metal5}
set pins(clock) smp_clk
set pins(notch_layer) Metal4
set pins(notch_pin_depth) 2.0
set pins(notch_clearance) 0.3
# Notch pins keep this far from the columns of the top's TopMetal1 straps
set pins(strap_clearance) 2.0
set pins(edge_margin) 10.0
set pins(corner_avoidance) 10.0

# Power grid
set grid(power_net) VDD
set grid(ground_net) VSS
set grid(rail_width) 0.44
set grid(top_metal1_width) 6.0
set grid(top_metal1_pitch) 60.0
set grid(top_metal1_offset) 20.0
set grid(top_metal1_spacing) 24.0
set grid(top_metal2_width) 12.0
set grid(top_metal2_pitch) 60.0
set grid(top_metal2_offset) 8.0
set grid(top_metal2_spacing) 18.0
set grid(partition_strap_clearance) 2.0
set grid(partition_strap_widest) 10.0
set grid(partition_strap_narrowest) 2.0
# TopMetal1 over a partition, its pins and the top's straps, against the kit's 70%
set grid(top_metal1_density_max) 0.6
# Core straps in the horizontal channel between the partition rows: one a net every pitch, none
# in the pin field about the grid centre or within the clearance of the arm's edge
set grid(channel_strap_pitch) 240.0
set grid(channel_pin_field) 300.0
set grid(channel_neck_clearance) 90.0
set grid(sram_metal5_width) 2.0
set grid(sram_metal5_pitch) 20.0
set grid(sram_metal5_offset) 5.0
set grid(tap_size) 12.0
# Along the south edge as shares of the notch line's x, along the west edge of the die height
set grid(taps_south) {0.25 0.55 0.92}
set grid(taps_west) {0.3 0.7}
# TM2.bR: lines wider than 5 um keep 5 um to parallel neighbours over 50 um
set grid(wide_top_metal2) 5.0
set grid(wide_top_metal2_spacing) 5.0

# Scan
set scan(map) {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan(pins) {enable SCE data SCD output Q}
set scan(enable) scan_en
set scan(control_ports) {scan_en scan_mode}
set scan(input_port) scan_in
set scan(output_port) scan_out
# The top's own chains by clock; scan_in[15:0] and scan_out[15:0] belong to the partitions
set scan(chains) {
  smp_clk {16 17 18}
  apb_pclk {19}
}
set scan(max_length) 3000
set scan(synchronizers) {olc_sync olc_reset_sync}
set scan(band) 50.0

# Clock tree
# The trunk runs from the sample clock pin north to the grid centre in this many stages; a stage's
# load stays under what four via cuts pass at the current density limit.
set tree(trunk_stages) 3
set tree(window) 7.56
set tree(trunk_cell) sg13g2_buf_16
set tree(branch_cell) sg13g2_buf_16
# Branch buffers: east of the centre buffer, clear of its input pad, halfway along the channel, and
# just inside the arm
set tree(branch_offset) 16.0
set tree(rule) clock_trunk
set tree(trunk_width) *2
set tree(trunk_spacing) *2
# Drawn trunk: buffer pins, pads beside the cells, clearance to other metal, columns to the
# partition pins and the last approach to them
set tree(input_pin) A
set tree(output_pin) X
set tree(pad_offset) 0.9
set tree(clearance) 0.25
set tree(stub_reach) 60.0
set tree(column_step) 0.48
set tree(pin_jog) 1.2
set tree(pin_gap) 0.5
set tree(pin_reach) 0.36
set tree(buffers) {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# The kit's fan-out limit of 8 binds the clock tree too
set tree(cluster_size) 8
set tree(max_skew) 0.15
# Top sinks within 0.15 ns of the partitions' mean: delay cells, slowest first, in steps of half that
set tree(delay_cells) {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4}
set tree(balance_step) 0.075
# Late derate of the timing constraints, which the partitions' views leave out
set tree(view_late_derate) 1.05
set tree(balance_cells_max) 8
# On the routed top: smaller sizes of the last two branch buffers, or one cell ahead of the branch
# end, in steps finer than a buffer's delay
set tree(branch_sizes) {sg13g2_buf_8 sg13g2_buf_4}
set tree(balance_cells) {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}

# Timing repair
set repair(setup_margin) 0.0
# SRAM inputs need some hold margin on this kit
set repair(hold_margin) 0.1

# Antenna protection of the partitions' pins
set antenna(cell) sg13g2_antennanp
set antenna(ratio_margin) 30

# Detailed route and fill: no decap cells, which break the kit's Metal1 rules
set route(end_iteration) 64
set route(fill_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO on the routed top, on extracted wires
set eco(hold_margin) 0.05

# Routing
set routing(signal_layers) Metal2-Metal5
set routing(signal_estimate_layers) {Metal2 Metal3}
set routing(clock_estimate_layers) {Metal4 Metal5}
# Metal3 keeps back a tenth for pin access: the arm's cells fill about 37% of it, and the channels,
# which carry every wire between the arm and the partitions, hold almost no cells. With a fifth kept
# back the horizontal channel overflowed by one track beside the west partitions' clock pins.
set routing(layer_adjustment) {Metal2 0.45 Metal3 0.1 Metal4 0.1 Metal5 0.05}

# Placement
set place(density) 0.55
set place(timing_driven) 1
set place(after_stitch) 1

# Reports
set report(path_count) 10
set report(image_width) 800
