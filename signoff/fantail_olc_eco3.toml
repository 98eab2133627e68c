include = "signoff/fantail_olc.limits.toml"
design = "build/eco3/src/designs/fantail_olc.json"

# The partition's hand-off views; -D partition_views=FOLDER points at another copy
[vars]
partition_views = "build/olc_partition_lp"

[files]
# Revision 4's RTL synthesized (ECO 3's patched copy); the layout carries it in metal on release 1.4's top
synth = "build/fantail_olc_eco3/01_synth.v"
def = "build/fantail_olc_eco3/final.def"
gds = "build/fantail_olc_eco3/final.gds"

# Release 1.4's routed top (the low-power top's final layout). ECO 3 moves pins between existing nets
# and rewires four spare cells in the metal layers alone: cells, places and fill stay, the clock tree
# keeps every sink, and the layers from Metal5 up stay (doc/plan.rst, ECO 3, Masks).
[frozen]
start = "build/fantail_olc_lp/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["Metal5", "TopMetal1", "TopMetal2", "Via4", "TopVia1", "TopVia2"]
reason = "ECO 3 for release 1.5: the APB slave reset by apb_presetn alone with the sample reset through a synchronizer, and ID version 4 on 4 spare cells, rewired in Metal1 to Metal4 and Via1 to Via3"

# The plan's bounds (doc/plan.rst, ECO 3, Bounds for the frozen check): no cell added, removed,
# resized or moved, and at most 45 nets rerouted (about 21 that the mapping touches, 20 neighbours and
# 4 tie nets)
[[goal]]
figure = "cells_added"
max = 0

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
max = 45

# The power target of release 1.4, which release 1.5 keeps, with each partition copy at the low-power
# partition's figure
[[goal]]
figure = "power_mw"
max = 132.5

# The flow's technology and cell views are the kit's own, whose via rules and TopMetal2 spacing
# differ from the stock flow's copy
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/fantail_olc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fantail_olc_shift.sdc"]

# Hardened partition, from the low-power partition's hand-off views
[[macro]]
name = "olc_partition"
lef = "$partition_views/olc_partition.lef"
gds = "$partition_views/final.gds"
# The low-power partition's own whole run, which judged that GDS
report = "build/signoff/olc_partition_lp/report.json"
lib = { slow = "$partition_views/olc_partition_slow.lib", typical = "$partition_views/olc_partition_typ.lib", fast = "$partition_views/olc_partition_fast.lib" }

# SRAMs, the partitions' too
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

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

# Scan ports outside the functional budgets
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 2.0]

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

# Structure
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte address's two low bits are ignored"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the APB slave takes a transfer from apb_psel in its setup phase and raises apb_pready no earlier than the cycle after, the access phase, in which an APB3 master always holds apb_penable high; the bench's APB driver follows the protocol and its register runs check every answer"

# Register crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request"]
reason = "four-phase request into the sample clock, through u_apb_slave.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.acknowledge"]
reason = "four-phase acknowledge back into the APB clock, through u_apb_slave.u_acknowledge_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_smp_reset_sync.held"]
reason = "the sample domain's reset taken into apb_pclk as data, assertion and release alike, through the two-flop synchronizer u_apb_slave.u_smp_ready_sync, which only the APB reset clears (revision 4)"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.hold_*"]
reason = "direction, address and write data, held while the request is high and taken once its synchronized copy rises"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.answer_*"]
reason = "read data and error, held while the acknowledge is high and taken once its synchronized copy rises"

# Resets
[[crossing]]
scheme = "reset"
from = ["smp_rst_n", "apb_presetn"]
modes = ["func"]
reason = "each asserted asynchronously and released through a two-flop reset synchronizer in its own clock alone (revision 4: apb_presetn alone resets the APB domain)"

[[crossing]]
scheme = "other"
from = ["smp_rst_n", "apb_presetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the tester holds both resets inactive through a shift"

# Supply taps as build/fantail_olc/power_sources.toml gives them, which flow/fantail_olc/grid.tcl
# writes from its settings; copy them again after a change of the outline or the taps. Every tap
# touches the die edge: south taps are TopMetal2 stubs from the edge to their rail's lowest strap,
# west taps the ends of straps.
[power]
workload = "test=workload,seed=1"
sources.VDD = [["TopMetal2", 534.00, 22.00], ["TopMetal2", 1170.00, 22.00], ["TopMetal2", 1950.00, 22.00], ["TopMetal2", 6.00, 758.00], ["TopMetal2", 6.00, 1718.00]]
sources.VSS = [["TopMetal2", 551.00, 7.00], ["TopMetal2", 1187.00, 7.00], ["TopMetal2", 1967.00, 7.00], ["TopMetal2", 6.00, 728.00], ["TopMetal2", 6.00, 1748.00]]
# Each partition copy draws what the low-power partition's own power run gives on the same workload
# at the typical corner, rounded up: 22.433 mW (signoff/olc_partition_lp.toml, whole run with --record
# of 2026-12-26 00:44 UTC, power_mw 22.433)
macro_mw.olc_partition = 22.44
