# Low-power partition: the partition's settings with the spare cells of release 1.2, and release
# 1.3's outline

source flow/olc_partition_spares/settings.tcl

# Outline of release 1.3's partition, held so that the low-power partition drops into the top
set floorplan(die_width) 1038.24
set floorplan(die_height) 1213.38
set floorplan(core_width) 1022.88
set floorplan(core_height) 1198.26

# Global routing reserves 0.5 of Metal2 and none of Metal4 (release 1.3: 0.6 and 0.1). The request
# pins at the north edge, just east of the dump SRAMs, leave on Metal2 and Metal4 two to a 0.96 um
# step, and release 1.3's route already filled the column beside the east SRAM's end to its capacity
# (17 of 17 tracks). The low-power netlist, with about 90 more hold buffers (many on the scan-data
# pins of gated registers), overflowed single edges there and in the strap columns by one track with
# every halo tried; each column now has about 2.3 tracks more.
set routing(layer_adjustment) {Metal2 0.5 Metal3 0.5 Metal4 0.0 Metal5 0.15}

# Room for the spare groups: a hard placement blockage of this size at each point of the spare grid
# holds the cells off while the layout is built, and goes before the spare stage, which then finds
# fill there. Without it the low-power placement left no run of free sites as wide as a scan flop
# (16.8 um) within 30 um of the grid points (125, 240) and (384, 217), against six in release 1.1's
# layout. A group's cells take about 75 um of row, and the room, 160 um, leaves them space to spread.
set spare(room) {40.32 15.12}
set spare(room_layer) Metal2
# The grid's last column lies 155 um inside the east edge, so registers in the east band are beyond
# the reach bound and get groups of their own there: room for them along that band
set spare(room_points) {1005.0 240.0 1005.0 480.0 1005.0 720.0 1005.0 960.0 1005.0 1185.0}
