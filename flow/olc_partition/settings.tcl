# Partition layout settings, by stage

# Floorplan
set floorplan(utilization) 0.62
# Width over height of a partition slot (1.04 by 1.22 mm)
set floorplan(aspect) [expr { 1.04 / 1.22 }]
# Two rows between die and core
set floorplan(core_margin) 7.56
set floorplan(remove_synthesis_buffers) 1

# Macros
set macros(coefficient) RM_IHPSG13_1P_256x64_c2_bm_bist
set macros(dump) RM_IHPSG13_1P_256x32_c2_bm_bist
set macros(halo_pin_side) 24.0
set macros(halo_other_side) 6.0

# Pins
set pins(vertical_layers) {Metal2 Metal4}
set pins(horizontal_layers) {Metal3}
set pins(clock) smp_clk
set pins(clock_span) 20.0
set pins(clock_size) {0.4 0.72}
set pins(corner_avoidance) 10.0

# Power grid
set grid(power_net) VDD
set grid(ground_net) VSS
set grid(rail_width) 0.44
set grid(top_layer) TopMetal1
set grid(top_width) 3.0
set grid(top_pitch) 40.0
set grid(top_offset) 10.0
set grid(macro_metal5_width) 1.6
set grid(macro_metal5_pitch) 30.0
set grid(macro_metal5_offset) 6.0
set grid(macro_halo) 2.0
# The top runs its own TopMetal1 straps over a partition in the other half
set grid(top_layer_share_max) 0.5
set grid(metal5_free_min) 0.8

# Scan
set scan(map) {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan(pins) {enable SCE data SCD output Q clock CLK}
set scan(enable) scan_en
set scan(control_ports) {scan_en scan_mode}
set scan(input_port) scan_in
set scan(output_port) scan_out
set scan(max_length) 3000
set scan(synchronizers) {olc_sync olc_reset_sync}
set scan(column_width) 60.0

# Routing
set routing(signal_layers) Metal2-Metal5
set routing(signal_estimate_layers) {Metal2 Metal3}
set routing(clock_estimate_layers) {Metal4 Metal5}
# Capacity held back on the crowded lower layers, for pin access and the grid's vias. Metal2 and Metal4
# keep 0.6 and 0.1: at 0.65 and 0.15 global routing overflowed by one track on a few edges in the strap
# columns, where the straps' via stacks already close Metal2 to Metal4 and the router counts them.
set routing(layer_adjustment) {Metal2 0.6 Metal3 0.5 Metal4 0.1 Metal5 0.15}
set routing(congestion_iterations) 100
set routing(antenna_cell) sg13g2_antennanp
set routing(antenna_margin) 30

# Detailed route and fill
# Decap capacitance from the cells' gate area in the kit's netlists, at about 14 fF/um2
set route(decap_cells) {sg13g2_decap_8 0.040 sg13g2_decap_4 0.020}
set route(decap_target) 50.0
set route(end_iteration) 64
set route(fill_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO
set eco(hold_margin) 0.05

# Placement
set place(density) 0.70
set place(timing_driven) 1
set place(after_stitch) 0

# Clock tree and its repair
set cts(cluster_size) 8
# Spread of 0.3 ns allowed from the clock pin to the sinks, SRAMs included
set cts(max_skew) 0.15
set cts(max_sink_slew) 0.2
set cts(buffers) {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts(setup_margin) 0.0
# Hold into the SRAMs needs about 0.1 ns of margin
set cts(hold_margin) 0.1

# Hand-off views: the parent routes over the block on TopMetal1 between its supply straps
set views(closed_layers) {Metal1 Metal2 Metal3 Metal4 Metal5}
set views(strap_layer) TopMetal1

# Reports
set report(path_count) 10
set report(image_width) 500
