include = "signoff/fantail_olc_f150.limits.toml"
design = "$designs/fantail_olc.json"

# The partition's hand-off views; -D partition_views=FOLDER points at another copy
[vars]
partition_views = "build/olc_partition_f150"
# Revision 5's design descriptions and functional constraints; make f150-power-125 points them at
# copies for 125 MHz
designs = "build/f150/src/designs"
func_sdc = "constraints/fantail_olc_f150_func.sdc"

[files]
# Revision 5's RTL (f150/rtl.patch on release 1.5's sources), synthesized and laid out anew at 6.666 ns
synth = "build/fantail_olc_f150/01_synth.v"
def = "build/fantail_olc_f150/final.def"
gds = "build/fantail_olc_f150/final.gds"

# Release 1.5's top (the ECO 3 layout). The 150 MHz top is a new layout and a drop-in for it: only
# what the chip sees of it is held, ports, pins, their order and the outline.
[frozen]
start = "build/fantail_olc_eco3/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "150 MHz top for release 2.0: a drop-in for release 1.5's top with the same outline, pins and pin order"

# The power target of releases 1.4 and 1.5, 132.5 mW at 125 MHz, held as energy per cycle: 159.0 mW
# at 150 MHz, with each partition copy at the 150 MHz partition's figure
[[goal]]
figure = "power_mw"
max = 159.0

# The flow's technology and cell views are the kit's own, whose via rules and TopMetal2 spacing
# differ from the stock flow's copy
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fantail_olc_shift.sdc"]

# Hardened partition, from the 150 MHz partition's hand-off views
[[macro]]
name = "olc_partition"
lef = "$partition_views/olc_partition.lef"
gds = "$partition_views/final.gds"
# The 150 MHz partition's own whole run, which judged that GDS
report = "build/signoff/olc_partition_f150/report.json"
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
# The sustained workload: every channel on all lags with the dumps draining, from the accumulators'
# first sample of epoch 1 to the write that stops the bank, both printed by the bench
[power]
workload = "test=workload,seed=1"
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"
sources.VDD = [["TopMetal2", 534.00, 22.00], ["TopMetal2", 1170.00, 22.00], ["TopMetal2", 1950.00, 22.00], ["TopMetal2", 6.00, 758.00], ["TopMetal2", 6.00, 1718.00]]
sources.VSS = [["TopMetal2", 551.00, 7.00], ["TopMetal2", 1187.00, 7.00], ["TopMetal2", 1967.00, 7.00], ["TopMetal2", 6.00, 728.00], ["TopMetal2", 6.00, 1748.00]]
# Each partition copy draws what the 150 MHz partition's own power run gives in the same window at
# the typical corner, rounded up: 31.447 mW (signoff run signoff/olc_partition_f150.toml --only
# power,goals of 2026-12-27 01:20 UTC on the release 2.1 layout; the whole run repeats it)
macro_mw.olc_partition = 31.45
