include = "signoff/olc_partition_f150.limits.toml"
design = "$designs/olc_partition.json"

# Revision 5's design descriptions and functional constraints; make f150-power-125 points them at
# copies for 125 MHz
[vars]
designs = "build/f150/src/designs"
func_sdc = "constraints/olc_partition_f150_func.sdc"

[files]
# Revision 5's RTL (f150/rtl.patch on release 1.5's sources), synthesized and laid out anew at 6.666 ns
synth = "build/olc_partition_f150/01_synth.v"
def = "build/olc_partition_f150/final.def"
gds = "build/olc_partition_f150/final.gds"

# Release 1.5's partition (the low-power partition). The bank is the drop-in, so the partition keeps
# its ports and the outline that the top's floorplan holds; its pins may move.
[frozen]
start = "build/olc_partition_lp/final.def"
keep = ["ports", "outline"]
reason = "150 MHz partition for release 2.0, in release 1.5's partition outline so that the top's floorplan holds"

# The low-power partition's share of the power target, held as energy per cycle: 26.0 mW at 125 MHz
# scaled to 150 MHz (doc/plan.rst, 150 MHz grade, Targets)
[[goal]]
figure = "power_mw"
max = 31.2

# The flow's technology and cell views are the kit's own, whose via rules and TopMetal2 spacing
# differ from the stock flow's copy
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["$func_sdc"]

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

# Directed bench of the partition alone. Every channel gets two restarts with no dump between
# them, the first epoch long enough to carry into the high parts, and its dump is checked against
# sums computed in the bench.
[[extra_bench]]
top = "olc_partition_restart_tb"
files = ["build/f150/src/model/olc_model_pkg.sv", "lp/bench/olc_partition_restart_tb.sv"]
plusargs = { restart_twice = "" }

# The sustained workload: every channel on all lags with the dumps draining, from the accumulators'
# first sample of epoch 1 to the write that stops the bank, both printed by the bench
[power]
workload = "test=workload,seed=1"
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"
