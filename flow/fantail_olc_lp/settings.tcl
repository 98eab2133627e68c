# Low-power top: the top's settings with the spare cells of release 1.2

source flow/fantail_olc_spares/settings.tcl
