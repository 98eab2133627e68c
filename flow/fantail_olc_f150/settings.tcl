# 150 MHz top: the low-power top's settings, with the changes of the 150 MHz plan

source flow/fantail_olc_lp/settings.tcl

# Trunk via arrays of 2 by 3 cuts: the 150 MHz clock current takes a 2 by 2 array to 60% of its limit
set tree(via_cuts) {2 3}

# SRAM output registers in a strip along the pin edge, this deep past the halo
set place(capture_macros) RM_IHPSG13_1P_*
set place(capture_depth) 15.12
