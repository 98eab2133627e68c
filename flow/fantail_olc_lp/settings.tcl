# Low-power top: the top's settings with the spare cells of release 1.2

source flow/fantail_olc_spares/settings.tcl

# Spare groups spread 60 um round their place, not 30: in the low-power top no run of free sites as
# wide as a scan flop (16.8 um) lay within 30 um of the dense group near (2293, 1295). The spare reach
# check judges the groups where they land.
set spare(group_radius) 60.0

# The pattern places cover groups for a reach of 350 um from group centres, not 400: the groups
# spread up to 60 um, and the plan's bound of 400 um holds from every register to the nearest cell
# of each kind, which the spare reach check measures with the spared top's settings. At 400 one
# register came 413.8 um from the nearest buf_1 of its group.
set spare(reach_um) 350.0
