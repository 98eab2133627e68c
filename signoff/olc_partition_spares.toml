include = "signoff/olc_partition.limits.toml"
design = "build/eco1/src/designs/olc_partition.json"

[files]
# ECO 1's synthesized netlist of the patched RTL, which the spares leave unchanged in function
synth = "build/olc_partition_eco1/01_synth.v"
def = "build/olc_partition_spares/final.def"
gds = "build/olc_partition_spares/final.gds"

# Release 1.1's routed partition (ECO 1's final layout), to which the spares add cells in fill
# sites and the tie nets' wires alone
[frozen]
start = "build/olc_partition_eco1/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "spare cells for release 1.2: 18 groups of 24 spare and tie cells in fill sites, tie nets routed on Metal1 and Metal2"
# The spare registers, which the clock-tree comparison counts as added sinks although their clock
# pins are tied low and on no clock net
except = ["spare_g*_sdfrbpq_1_*"]

# The plan's bounds (doc/plan.rst, Spare cells, Bounds for the frozen check), written before the
# runs: the 432 spare and tie cells exactly, no released cell removed, resized or moved, the 108
# tie nets and at most twice as many neighbours that the router moves
[[goal]]
figure = "cells_added"
min = 432
max = 432

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 324

# The flow's technology and cell views are the kit's own, whose via rules and TopMetal2 spacing
# differ from the stock flow's copy
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/olc_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/olc_partition_shift.sdc"]

# SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# The top's queue SRAM, only for the top-level testbench that tests the partition in place
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]

# Port budgets, derived from the top's timing in the plan
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["smp_data*", "smp_epoch", "smp_restart", "req_*", "part_id*", "rsp_in_*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["rsp_out_*"]
modes = ["func"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Reset
[[crossing]]
scheme = "reset"
from = ["smp_rst_n"]
modes = ["func"]
reason = "asserted asynchronously by the top, released here through a two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["smp_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizer, and the tester holds the reset inactive through a shift"

[power]
workload = "test=workload,seed=1"
