# 150 MHz partition: the low-power partition's settings, with the changes of the 150 MHz plan

source flow/olc_partition_lp/settings.tcl
