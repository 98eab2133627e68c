# Top ECO 1 settings: the release's, and the ECO's own

source flow/fantail_olc/settings.tcl

set eco(fill_cells) $route(fill_cells)
set eco(search_radius) 60.0
set eco(cell_prefix) eco1_
set eco(placement_rounds) 30
set eco(setup_margin) 0.3
set eco(antenna_cell) $antenna(cell)
# The partition's abstract has no antenna areas: a new gate that a partition drives gets a diode
set eco(block_input_diodes) 1
# The cells' Liberty fanout limit, which the ECO's nets keep
set eco(max_fanout) 8
