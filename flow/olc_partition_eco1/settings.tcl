# Partition ECO 1 settings: the release's, and the ECO's own

source flow/olc_partition/settings.tcl

# Fill cells that new cells may take the place of; decap stays
set eco(fill_cells) $route(fill_cells)
# Distance in microns within which a new cell looks for free sites
set eco(search_radius) 60.0
# Names of the copied cells and nets
set eco(cell_prefix) eco1_
# Rounds in which the new cells' targets settle between their neighbours
set eco(placement_rounds) 30
# Setup margin that the ECO's repair aims at on its own paths
set eco(setup_margin) 0.3
set eco(antenna_cell) $routing(antenna_cell)
# The cells' Liberty fanout limit, which the ECO's nets keep
set eco(max_fanout) 8
