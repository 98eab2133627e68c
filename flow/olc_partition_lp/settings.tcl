# Low-power partition: the partition's settings with the spare cells of release 1.2, and release
# 1.3's outline

source flow/olc_partition_spares/settings.tcl

# Outline of release 1.3's partition, held so that the low-power partition drops into the top
set floorplan(die_width) 1038.24
set floorplan(die_height) 1213.38
set floorplan(core_width) 1022.88
set floorplan(core_height) 1198.26
