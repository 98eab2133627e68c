# 150 MHz partition: the low-power partition's settings, with the changes of the 150 MHz plan

source flow/olc_partition_lp/settings.tcl

# Setup repair aims 0.15 ns above zero after the tree and at global routing: at 0 the routed
# partition kept +0.025 ns, less than the spread between the flow's and the sign-off's slack
set cts(setup_margin) 0.15

# Constant pins that one tie cell drives from the floorplan on. Repair merges ties to about this
# many loads anyway (release 1.0's routed partition: 858 ties on 4,556 pins), and a tie for each pin
# put some 20,000 um2 of ties into the start that placement removes again.
set floorplan(tie_loads) 6

# Target density of global placement: release 1.5's 0.70 with its start of 63.6%, scaled to the
# start of 60.7% that the shared ties give, so that cells spread as far from the pins as before
set place(density) 0.67
