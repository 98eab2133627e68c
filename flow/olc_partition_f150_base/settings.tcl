# The low-power partition's settings, unchanged

source flow/olc_partition_lp/settings.tcl
