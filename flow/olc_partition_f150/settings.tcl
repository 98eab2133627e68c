# 150 MHz partition: the low-power partition's settings, with the changes of the 150 MHz plan

source flow/olc_partition_lp/settings.tcl

# Setup repair aims 0.15 ns above zero after the tree and at global routing: at 0 the routed
# partition kept +0.025 ns, less than the spread between the flow's and the sign-off's slack
set cts(setup_margin) 0.15
