# 150 MHz top: the low-power top's settings, with the changes of the 150 MHz plan

source flow/fantail_olc_lp/settings.tcl

# Trunk via arrays of 2 by 3 cuts: the 150 MHz clock current takes a 2 by 2 array to 60% of its limit
set tree(via_cuts) {2 3}

# SRAM output registers in a strip along the pin edge, this deep past the halo
set place(capture_macros) RM_IHPSG13_1P_*
set place(capture_depth) 15.12

# Sink clusters driven by buf_8. With buf_4 allowed there the tree builder gave the top seven levels
# below the branch end and the top's registers came 0.22 ns after the partitions' mean (budget
# 0.15); with buf_8 at the clusters it gives six, 0.12 ns on the routed top.
set tree(leaf_buffers) sg13g2_buf_8
