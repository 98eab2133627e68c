# The low-power top's settings, unchanged

source flow/fantail_olc_lp/settings.tcl
