# The project's own checks: scan flush, four-state reset, TopMetal2 spacing, utilization, flat
# timing, clock insertion and skew, supply EM and IR, memory BIST on the final netlists, the top's
# timing views
#
# make checks runs them on the final layouts, make checks-bad shows each failing on a bad input.
# Spare reach has targets of its own, check-spare-reach and check-spare-reach-bad, because only
# the spared layouts of release 1.2 have spare cells.
# Databases carry their own views; a DEF of the top needs the partition's LEF of the same run.
#
# Another pair of layouts, such as an ECO's, is checked into a folder of its own:
#   make checks CHECK_DIR=build/checks_eco1 CHECK_PARTITION_BUILD=build/olc_partition_eco1
#     CHECK_TOP_BUILD=build/fantail_olc_eco1 CHECK_PARTITION_LAYOUT=... CHECK_TOP_LAYOUT=...
# Every result then goes under CHECK_DIR, and the layouts and views are read from the two builds.
# Only the utilization check's start layouts stay those of the release builds, the only builds
# that have them.

CHECK_DIR ?= build/checks
CHECK_PARTITION_BUILD ?= build/olc_partition
CHECK_TOP_BUILD ?= build/fantail_olc
CHECK_PARTITION_LAYOUT ?= $(CHECK_PARTITION_BUILD)/16_final.odb
CHECK_TOP_LAYOUT ?= $(CHECK_TOP_BUILD)/16_eco.odb
CHECK_TOP_DEF ?= $(CHECK_TOP_BUILD)/final.def
CHECK_PARTITION_LEF ?= $(CHECK_PARTITION_BUILD)/olc_partition.lef
CHECK_PARTITION_START ?= build/olc_partition/05_scan_swap.odb
CHECK_TOP_START ?= build/fantail_olc/05_scan_swap.odb
CHECK_DESIGN ?= designs/fantail_olc.json
CHECK_CUT_CHAIN ?= 1
# The top's constraints by mode where they are not constraints/fantail_olc_MODE.sdc, as a list of
# mode and file (func constraints/fantail_olc_f150_func.sdc shift constraints/fantail_olc_shift.sdc)
CHECK_MODE_SDCS ?=

# The functional smp_clk period of the top's limits, in ns, or the reason that it cannot be read.
# The simulations run their sample clock at it, and the timing checks hold the constraints to it.
CHECK_SMP_PERIOD = $(shell python3 checks/clock_period.py $(CHECK_TOP_LIMITS) smp_clk func)

# Layout scripts keep to OpenROAD's commands and run in the place-and-route tool
CHECK_LAYOUT_RUN = $(PNR_RUN)

CHECK_PARTITION_NETLIST := $(CHECK_DIR)/olc_partition/netlist.v
CHECK_TOP_NETLIST := $(CHECK_DIR)/fantail_olc/netlist.v

.PHONY: checks checks-bad check-netlists check-scan check-reset check-reset-netlist check-topmetal2
.PHONY: check-utilization check-scan-bad check-reset-bad check-topmetal2-bad
checks: check-scan check-reset check-reset-netlist check-topmetal2 check-utilization check-flat-timing check-clock-tree \
	check-supply-runs check-em check-ir check-bist-netlist check-top-views
checks-bad: check-scan-bad check-reset-bad check-topmetal2-bad check-utilization-bad check-flat-timing-bad check-flat-parasitics-bad check-clock-tree-bad \
	check-em-bad check-ir-bad check-gate-bad check-bist-netlist-bad check-top-views-bad

# A check that must fail, each line of a file beginning one of its FAIL lines
# $(1) name, $(2) log, $(3) file of expected line starts, $(4) command
define expect_failure
	@mkdir -p $(dir $(2))
	@if $(4) > $(2) 2>&1; then \
		echo "FAIL  $(1): the check passed on a bad input, log in $(2)"; \
		exit 1; \
	fi
	@if grep -q 'cannot run' $(2); then \
		grep 'cannot run' $(2); \
		echo "FAIL  $(1): the check could not run on the bad input, log in $(2)"; \
		exit 1; \
	fi
	@missing=0; \
	while IFS= read -r line; do \
		grep '^FAIL' $(2) | cut -c1-$${#line} | grep -qxF -- "$$line" || { echo "      not seen: $$line"; missing=1; }; \
	done < $(3); \
	if [ $$missing -ne 0 ]; then \
		echo "FAIL  $(1): expected failures not seen, log in $(2)"; \
		exit 1; \
	fi
	@echo "PASS  $(1): fails as expected, $$(grep -c '^FAIL' $(2)) FAIL lines in $(2)"
endef

# Netlists of the final layouts, written anew each time
check-netlists:
	@mkdir -p $(dir $(CHECK_PARTITION_NETLIST)) $(dir $(CHECK_TOP_NETLIST))
	@CHECK_LAYOUT=$(CHECK_PARTITION_LAYOUT) CHECK_NETLIST=$(CHECK_PARTITION_NETLIST) \
		$(CHECK_LAYOUT_RUN) checks/write_netlist.tcl > $(CHECK_DIR)/olc_partition/netlist.log 2>&1 \
		|| { tail -n 3 $(CHECK_DIR)/olc_partition/netlist.log; echo "FAIL  netlist: cannot run: no netlist of $(CHECK_PARTITION_LAYOUT)"; exit 1; }
	@CHECK_LAYOUT=$(CHECK_TOP_LAYOUT) CHECK_NETLIST=$(CHECK_TOP_NETLIST) CHECK_MACRO_LEFS=$(CHECK_PARTITION_LEF) \
		$(CHECK_LAYOUT_RUN) checks/write_netlist.tcl > $(CHECK_DIR)/fantail_olc/netlist.log 2>&1 \
		|| { tail -n 3 $(CHECK_DIR)/fantail_olc/netlist.log; echo "FAIL  netlist: cannot run: no netlist of $(CHECK_TOP_LAYOUT)"; exit 1; }

# Scan flush of both levels, the top's chains through the partitions' netlists
SCAN_PARTITION = CHECK_LEVEL=olc_partition CHECK_NETLIST=$(CHECK_PARTITION_NETLIST) \
	CHECK_CHAINS=$(CHECK_PARTITION_BUILD)/scan_chains.txt
SCAN_TOP = CHECK_LEVEL=fantail_olc CHECK_NETLIST=$(CHECK_TOP_NETLIST) CHECK_CHAINS=$(CHECK_TOP_BUILD)/scan_chains.txt \
	CHECK_PARTITION_NETLIST=$(CHECK_PARTITION_NETLIST) CHECK_PARTITION_CHAINS=$(CHECK_PARTITION_BUILD)/scan_chains.txt

check-scan: check-netlists
	@status=0; \
	$(SCAN_PARTITION) CHECK_OUT=$(CHECK_DIR)/olc_partition/flush tclsh checks/scan_flush.tcl || status=1; \
	$(SCAN_TOP) CHECK_OUT=$(CHECK_DIR)/fantail_olc/flush tclsh checks/scan_flush.tcl || status=1; \
	exit $$status

check-scan-bad: check-netlists
	@mkdir -p $(CHECK_DIR)/bad
	@echo "FAIL  scan-flush olc_partition chain $(CHECK_CUT_CHAIN):" > $(CHECK_DIR)/bad/scan_expected.txt
	$(call expect_failure,scan-flush-bad,$(CHECK_DIR)/bad/scan.log,$(CHECK_DIR)/bad/scan_expected.txt,\
		env CHECK_CUT=$(CHECK_CUT_CHAIN) $(SCAN_PARTITION) CHECK_OUT=$(CHECK_DIR)/bad/scan tclsh checks/scan_flush.tcl)

# Four-state reset check of the top's RTL, and of its netlists once they are final
check-reset:
	@CHECK_OUT=$(CHECK_DIR)/reset_x/rtl CHECK_DESIGN=$(CHECK_DESIGN) CHECK_SMP_PERIOD="$(CHECK_SMP_PERIOD)" \
		tclsh checks/reset_x.tcl

check-reset-netlist: check-netlists
	@CHECK_OUT=$(CHECK_DIR)/reset_x/netlist CHECK_NETLISTS="$(CHECK_TOP_NETLIST) $(CHECK_PARTITION_NETLIST)" \
		CHECK_SMP_PERIOD="$(CHECK_SMP_PERIOD)" tclsh checks/reset_x.tcl

check-reset-bad:
	@mkdir -p $(CHECK_DIR)/bad
	@echo "FAIL  reset-x RTL with olc_reset_sync.patch, first resets both:" > $(CHECK_DIR)/bad/reset_expected.txt
	$(call expect_failure,reset-x-bad,$(CHECK_DIR)/bad/reset.log,$(CHECK_DIR)/bad/reset_expected.txt,\
		env CHECK_OUT=$(CHECK_DIR)/bad/reset CHECK_DESIGN=$(CHECK_DESIGN) CHECK_SMP_PERIOD="$(CHECK_SMP_PERIOD)" \
		CHECK_PATCH=tests/cases/reset_x_bad/olc_reset_sync.patch tclsh checks/reset_x.tcl)

# TopMetal2 spacing of the top's layout
check-topmetal2:
	@python3 checks/topmetal2_spacing.py $(CHECK_TOP_DEF)

check-topmetal2-bad:
	$(call expect_failure,topmetal2-bad,$(CHECK_DIR)/bad/topmetal2.log,tests/cases/topmetal2_bad/expected.txt,\
		python3 checks/topmetal2_spacing.py tests/cases/topmetal2_bad/top.def)

# Utilization at the start and in the newest layout, one layout a run
UTILIZATION_FILTER := grep -E '^(PASS|FAIL|utilization|      |Error)'

check-utilization:
	@status=0; \
	CHECK_LEVEL=olc_partition CHECK_STAGE=start CHECK_START=1 CHECK_LAYOUT=$(CHECK_PARTITION_START) \
		$(CHECK_LAYOUT_RUN) checks/utilization.tcl 2>&1 | $(UTILIZATION_FILTER) || status=1; \
	CHECK_LEVEL=olc_partition CHECK_STAGE=layout CHECK_LAYOUT=$(CHECK_PARTITION_LAYOUT) \
		$(CHECK_LAYOUT_RUN) checks/utilization.tcl 2>&1 | $(UTILIZATION_FILTER) || status=1; \
	CHECK_LEVEL=fantail_olc CHECK_STAGE=start CHECK_LAYOUT=$(CHECK_TOP_START) \
		$(CHECK_LAYOUT_RUN) checks/utilization.tcl 2>&1 | $(UTILIZATION_FILTER) || status=1; \
	CHECK_LEVEL=fantail_olc CHECK_STAGE=layout CHECK_LAYOUT=$(CHECK_TOP_LAYOUT) CHECK_MACRO_LEFS=$(CHECK_PARTITION_LEF) \
		$(CHECK_LAYOUT_RUN) checks/utilization.tcl 2>&1 | $(UTILIZATION_FILTER) || status=1; \
	exit $$status

# The partition's start with a blockage that takes 3% of its core
.PHONY: check-utilization-bad
check-utilization-bad:
	@mkdir -p $(CHECK_DIR)/bad
	@CHECK_LAYOUT=$(CHECK_PARTITION_START) CHECK_OUTPUT=$(CHECK_DIR)/bad/crowded_start.odb \
		$(CHECK_LAYOUT_RUN) tests/cases/utilization_bad/crowd.tcl > $(CHECK_DIR)/bad/crowded_start.log 2>&1 \
		|| { tail -n 3 $(CHECK_DIR)/bad/crowded_start.log; \
			echo "FAIL  utilization-bad: cannot run: no crowded copy of $(CHECK_PARTITION_START)"; exit 1; }
	$(call expect_failure,utilization-bad,$(CHECK_DIR)/bad/utilization.log,tests/cases/utilization_bad/expected.txt,\
		env CHECK_LEVEL=olc_partition CHECK_STAGE=start CHECK_START=1 CHECK_LAYOUT=$(CHECK_DIR)/bad/crowded_start.odb \
		$(CHECK_LAYOUT_RUN) checks/utilization.tcl)

# Flat timing and the clock tree across both levels: the top's final netlist with every partition
# copy's own netlist and parasitics. The top writes its typical parasitics as the nominal extraction.
CHECK_FLAT_TOP_NETLIST ?= $(CHECK_TOP_BUILD)/final.v
CHECK_FLAT_PARTITION_NETLIST ?= $(CHECK_PARTITION_BUILD)/final.v
CHECK_FLAT_TOP_SPEF ?= slow $(CHECK_TOP_BUILD)/reports/slow.spef typ $(CHECK_TOP_BUILD)/reports/nominal.spef \
	fast $(CHECK_TOP_BUILD)/reports/fast.spef
CHECK_FLAT_PARTITION_SPEF ?= slow $(CHECK_PARTITION_BUILD)/final_slow.spef typ $(CHECK_PARTITION_BUILD)/final_typ.spef \
	fast $(CHECK_PARTITION_BUILD)/final_fast.spef
CHECK_FLAT_MODES ?= func shift
CHECK_FLAT_CORNERS ?= slow fast
CHECK_CLOCK_CORNERS ?= slow typ fast
CHECK_PARTITIONS := u_part0 u_part1 u_part2 u_part3
CHECK_RESULT_FILTER := grep -E '^(PASS|FAIL|      |Error|\[ERROR)'

FLAT = CHECK_TOP_NETLIST=$(CHECK_FLAT_TOP_NETLIST) CHECK_PARTITION_NETLIST=$(CHECK_FLAT_PARTITION_NETLIST) \
	CHECK_TOP_SPEF="$(CHECK_FLAT_TOP_SPEF)" CHECK_PARTITION_SPEF="$(CHECK_FLAT_PARTITION_SPEF)" \
	CHECK_PARTITIONS="$(CHECK_PARTITIONS)" CHECK_MODE_SDCS="$(CHECK_MODE_SDCS)" CHECK_SMP_PERIOD="$(CHECK_SMP_PERIOD)"
# The functional constraints with a setup uncertainty above any slack
CHECK_FLAT_BAD_SDC ?= tests/cases/flat_timing_bad/fantail_olc_func.sdc

.PHONY: check-flat-timing check-clock-tree check-flat-timing-bad check-clock-tree-bad check-flat-parasitics-bad
check-flat-timing:
	@status=0; \
	for mode in $(CHECK_FLAT_MODES); do \
		$(FLAT) CHECK_MODE=$$mode CHECK_CORNERS="$(CHECK_FLAT_CORNERS)" \
			$(CHECK_LAYOUT_RUN) checks/flat_timing.tcl 2>&1 | $(CHECK_RESULT_FILTER) || status=1; \
	done; \
	exit $$status

check-clock-tree:
	@status=0; \
	for corner in $(CHECK_CLOCK_CORNERS); do \
		$(FLAT) CHECK_CORNER=$$corner $(CHECK_LAYOUT_RUN) checks/clock_tree.tcl 2>&1 | $(CHECK_RESULT_FILTER) || status=1; \
	done; \
	exit $$status

check-flat-timing-bad:
	$(call expect_failure,flat-timing-bad,$(CHECK_DIR)/bad/flat_timing.log,tests/cases/flat_timing_bad/expected.txt,\
		env $(FLAT) CHECK_MODE=func CHECK_CORNERS=slow CHECK_SDC=$(CHECK_FLAT_BAD_SDC) \
		$(CHECK_LAYOUT_RUN) checks/flat_timing.tcl)

# The partition's slow parasitics without one net's: the count of drivers without parasitics must
# fail, beside any open outputs of spare cells, which it counts apart
check-flat-parasitics-bad:
	@mkdir -p $(CHECK_DIR)/bad
	@python3 tests/cases/flat_parasitics_bad/drop_net.py $(CHECK_PARTITION_BUILD)/final_slow.spef $(CHECK_DIR)/bad/partition_slow_less_one_net.spef
	$(call expect_failure,flat-parasitics-bad,$(CHECK_DIR)/bad/flat_parasitics.log,tests/cases/flat_parasitics_bad/expected.txt,\
		env $(subst $(CHECK_PARTITION_BUILD)/final_slow.spef,$(CHECK_DIR)/bad/partition_slow_less_one_net.spef,$(FLAT)) \
		CHECK_MODE=func CHECK_CORNERS=slow $(CHECK_LAYOUT_RUN) checks/flat_timing.tcl)

check-clock-tree-bad:
	@mkdir -p $(CHECK_DIR)/bad
	@sed -f tests/cases/clock_tree_bad/weak_stub.sed $(CHECK_FLAT_TOP_NETLIST) > $(CHECK_DIR)/bad/weak_stub.v
	@cmp -s $(CHECK_FLAT_TOP_NETLIST) $(CHECK_DIR)/bad/weak_stub.v && { echo "FAIL  clock-tree-bad: no stub buffer in $(CHECK_FLAT_TOP_NETLIST)"; exit 1; } || true
	$(call expect_failure,clock-tree-bad,$(CHECK_DIR)/bad/clock_tree.log,tests/cases/clock_tree_bad/expected.txt,\
		env $(FLAT) CHECK_TOP_NETLIST=$(CHECK_DIR)/bad/weak_stub.v CHECK_CORNER=slow $(CHECK_LAYOUT_RUN) checks/clock_tree.tcl)

# Supply EM and IR from the sign-off command's power and IR runs, one level at a time. Both checks
# write their findings into CHECK_SUPPLY_DIR, with one report per level and rail and the tap table.
# Each build has a sign-off configuration of its own name (signoff/olc_partition_eco1.toml for
# build/olc_partition_eco1). The runs of the default check folder stay in build/ as before, and
# those of any other go inside it.
CHECK_PARTITION_CONFIG ?= signoff/$(notdir $(CHECK_PARTITION_BUILD)).toml
CHECK_TOP_CONFIG ?= signoff/$(notdir $(CHECK_TOP_BUILD)).toml
CHECK_PARTITION_LIMITS ?= signoff/olc_partition.limits.toml
CHECK_TOP_LIMITS ?= signoff/fantail_olc.limits.toml
CHECK_IR_DIR ?= $(if $(filter build/checks,$(CHECK_DIR)),build,$(CHECK_DIR))
CHECK_IR_OUT = $(CHECK_IR_DIR)/signoff-ir-$(1)
CHECK_SUPPLY_DIR := $(CHECK_DIR)/supply
CHECK_SLOW_LIBS ?= $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(CHECK_PARTITION_BUILD)/olc_partition_slow.lib
SUPPLY = CHECK_PARTITION_IR=$(call CHECK_IR_OUT,olc_partition)/ir CHECK_PARTITION_DEF=$(CHECK_PARTITION_BUILD)/final.def \
	CHECK_TOP_IR=$(call CHECK_IR_OUT,fantail_olc)/ir CHECK_TOP_DEF=$(CHECK_TOP_BUILD)/final.def \
	CHECK_TOP_CONFIG=$(CHECK_TOP_CONFIG) CHECK_TOP_SPEF_SLOW=$(CHECK_TOP_BUILD)/reports/slow.spef \
	CHECK_SLOW_LIBS="$(CHECK_SLOW_LIBS)" CHECK_TOP_REPORT=$(call CHECK_IR_OUT,fantail_olc)/report.json \
	CHECK_PARTITION_REPORT=$(call CHECK_IR_OUT,olc_partition)/report.json CHECK_PARTITIONS="$(CHECK_PARTITIONS)" \
	CHECK_PARTITION_LIMITS=$(CHECK_PARTITION_LIMITS) CHECK_TOP_LIMITS=$(CHECK_TOP_LIMITS) \
	CHECK_SUPPLY_OUT=$(CHECK_SUPPLY_DIR)

# The runs' verdicts are the sign-off's own; EM and IR fail on any file that a run did not write.
.PHONY: check-supply-runs check-em check-ir check-em-bad check-ir-bad
check-supply-runs:
	@for run in olc_partition:$(CHECK_PARTITION_CONFIG) fantail_olc:$(CHECK_TOP_CONFIG); do \
		signoff run $${run#*:} --only power,ir --out $(call CHECK_IR_OUT,$${run%%:*}) -j $(THREADS) \
			| grep -E '^(PASS|FAIL|ERROR|SIGNOFF|        )' || true; \
	done

check-em:
	@$(SUPPLY) python3 checks/supply_em.py

check-ir:
	@$(SUPPLY) python3 checks/supply_ir.py

check-em-bad:
	@rm -rf $(CHECK_DIR)/bad/hot_current_reports
	@mkdir -p $(CHECK_DIR)/bad/hot_current
	@for rail in VDD VSS; do \
		awk -f tests/cases/supply_em_bad/hot_current.awk $(call CHECK_IR_OUT,olc_partition)/ir/$$rail.current.csv \
			> $(CHECK_DIR)/bad/hot_current/$$rail.current.csv || exit 1; \
	done
	$(call expect_failure,em-bad,$(CHECK_DIR)/bad/em.log,tests/cases/supply_em_bad/expected.txt,\
		env $(SUPPLY) CHECK_PARTITION_IR=$(CHECK_DIR)/bad/hot_current CHECK_EM_PARTS=partition \
		CHECK_SUPPLY_OUT=$(CHECK_DIR)/bad/hot_current_reports python3 checks/supply_em.py)
	@grep -q '^  worst wire   FAIL' $(CHECK_DIR)/bad/hot_current_reports/olc_partition_VDD.txt || \
		{ echo "FAIL  em-bad: the report olc_partition_VDD.txt does not show the failing wire"; exit 1; }

# The partition's sagging run stands in for both levels, so the sum is judged too
check-ir-bad:
	@rm -rf $(CHECK_DIR)/bad/sagging_supply_reports
	@mkdir -p $(CHECK_DIR)/bad/sagging_supply
	@cp $(call CHECK_IR_OUT,olc_partition)/ir/VDD.log $(CHECK_DIR)/bad/sagging_supply/
	@for rail in VDD VSS; do \
		awk -v RAIL=$$rail -f tests/cases/supply_ir_bad/sagging_supply.awk $(call CHECK_IR_OUT,olc_partition)/ir/$$rail.voltage.csv \
			> $(CHECK_DIR)/bad/sagging_supply/$$rail.voltage.csv || exit 1; \
	done
	$(call expect_failure,ir-bad,$(CHECK_DIR)/bad/ir.log,tests/cases/supply_ir_bad/expected.txt,\
		env $(SUPPLY) CHECK_PARTITION_IR=$(CHECK_DIR)/bad/sagging_supply CHECK_TOP_IR=$(CHECK_DIR)/bad/sagging_supply \
		CHECK_SUPPLY_OUT=$(CHECK_DIR)/bad/sagging_supply_reports python3 checks/supply_ir.py)
	@grep -A3 '^  both levels added' $(CHECK_DIR)/bad/sagging_supply_reports/fantail_olc_VDD.txt | grep -q '^ *FAIL' || \
		{ echo "FAIL  ir-bad: the report fantail_olc_VDD.txt does not show the failing sum"; exit 1; }

# The flow's final gate on a damaged copy of the partition's final database, with the parasitics
# of its build and the settings and constraints of the level CHECK_GATE_LEVEL
CHECK_GATE_LEVEL ?= olc_partition
.PHONY: check-gate-bad
check-gate-bad:
ifeq ($(LEVEL),$(CHECK_GATE_LEVEL))
	$(call expect_failure,gate-bad,$(CHECK_DIR)/bad/gate.log,tests/cases/flow_gate_bad/expected.txt,\
		env STAGE=gate STAGE_INPUT=$(CHECK_PARTITION_LAYOUT) STAGE_OUTPUT=$(CHECK_DIR)/bad/gate.txt \
		BUILD_DIR=$(CHECK_PARTITION_BUILD) $(CHECK_LAYOUT_RUN) tests/cases/flow_gate_bad/damage.tcl)
else
	@$(MAKE) -s check-gate-bad LEVEL=$(CHECK_GATE_LEVEL)
endif

# Floorplan and scan targets of a placed level, and a partition's utilization at its start:
# make check-floorplan FLOORPLAN_LEVEL=... FLOORPLAN_DEF=... FLOORPLAN_SETTINGS=... [FLOORPLAN_LEFS=...]
# [FLOORPLAN_START=... for olc_partition, the layout before placement]
.PHONY: check-floorplan
check-floorplan:
	@status=0; \
	CHECK_LEVEL=$(FLOORPLAN_LEVEL) CHECK_DEF=$(FLOORPLAN_DEF) CHECK_SETTINGS=$(FLOORPLAN_SETTINGS) \
		CHECK_MACRO_LEFS="$(FLOORPLAN_LEFS)" $(CHECK_LAYOUT_RUN) checks/floorplan.tcl || status=1; \
	if [ "$(FLOORPLAN_LEVEL)" = olc_partition ]; then \
		if [ -z "$(FLOORPLAN_START)" ]; then \
			echo "FAIL  utilization: cannot run: no start layout (FLOORPLAN_START)"; \
			status=1; \
		else \
			CHECK_LEVEL=olc_partition CHECK_STAGE=start CHECK_START=1 CHECK_LAYOUT=$(FLOORPLAN_START) CHECK_ITEM=utilization \
				$(CHECK_LAYOUT_RUN) checks/utilization.tcl 2>&1 | $(UTILIZATION_FILTER) || status=1; \
		fi; \
	fi; \
	exit $$status

# The top's timing views: each corner's arcs, then interface ports timed through the view in a
# wrapper and through the flat design, setup and hold, which must agree within the tolerance (ns).
# 20 ps lies well above what the wrapper alone changes (a few ps on the APB ports, where it hangs
# the clock pin's capacitance on the driver as one lump) and under half the 50 ps hold uncertainty.
# A view written with the 5% derates left in lies beyond it at every input at the slow corner.
CHECK_VIEW_CORNERS ?= slow typ fast
CHECK_VIEW_slow ?= $(CHECK_TOP_BUILD)/fantail_olc_slow.lib
CHECK_VIEW_typ ?= $(CHECK_TOP_BUILD)/fantail_olc_typ.lib
CHECK_VIEW_fast ?= $(CHECK_TOP_BUILD)/fantail_olc_fast.lib
CHECK_VIEW_PORTS ?= smp_data[0] smp_data[11] dump_tready dump_tdata[0] dump_tdata[63] dump_tvalid \
	apb_psel apb_pwdata[31] apb_prdata[0] apb_pready
CHECK_VIEW_TOLERANCE ?= 0.020
CHECK_VIEW_OUT ?= $(CHECK_DIR)/views
VIEW_TIMING = $(FLAT) CHECK_VIEW_PORTS="$(CHECK_VIEW_PORTS)" CHECK_VIEW_TOLERANCE=$(CHECK_VIEW_TOLERANCE)

.PHONY: check-top-views check-top-views-bad
check-top-views:
	@mkdir -p $(CHECK_VIEW_OUT)
	@status=0; \
	for view in $(foreach corner,$(CHECK_VIEW_CORNERS),$(corner):$(CHECK_VIEW_$(corner))); do \
		corner=$${view%%:*}; \
		$(VIEW_TIMING) CHECK_SIDE=model CHECK_CORNER=$$corner CHECK_VIEW=$${view#*:} \
			CHECK_FIGURES=$(CHECK_VIEW_OUT)/$${corner}_model.txt \
			$(CHECK_LAYOUT_RUN) checks/view_timing.tcl 2>&1 | $(CHECK_RESULT_FILTER) || status=1; \
		$(VIEW_TIMING) CHECK_SIDE=flat CHECK_CORNER=$$corner CHECK_MODEL_FIGURES=$(CHECK_VIEW_OUT)/$${corner}_model.txt \
			CHECK_FIGURES=$(CHECK_VIEW_OUT)/$${corner}_flat.txt \
			$(CHECK_LAYOUT_RUN) checks/view_timing.tcl 2>&1 | $(CHECK_RESULT_FILTER) || status=1; \
	done; \
	exit $$status

# The slow view in place of the fast one
check-top-views-bad:
	$(call expect_failure,top-views-bad,$(CHECK_DIR)/bad/top_views.log,tests/cases/top_views_bad/expected.txt,\
		$(MAKE) -s --no-print-directory check-top-views CHECK_VIEW_CORNERS=fast CHECK_VIEW_fast=$(CHECK_VIEW_slow) \
		CHECK_VIEW_OUT=$(CHECK_DIR)/bad/top_views)

# Memory BIST of all 16 SRAMs on the final netlists of both levels, started and read over APB.
# Beside the threads it is given, the simulator runs one of its own and a build process, so 2
# keeps the run within 4 cores.
CHECK_BIST_THREADS ?= 2
CHECK_BIST_CYCLES ?= 6000
CHECK_SOURCE ?=
BIST_NETLIST = CHECK_TOP_NETLIST=$(CHECK_FLAT_TOP_NETLIST) CHECK_PARTITION_NETLIST=$(CHECK_FLAT_PARTITION_NETLIST) \
	CHECK_THREADS=$(CHECK_BIST_THREADS) CHECK_CYCLE_LIMIT=$(CHECK_BIST_CYCLES) CHECK_SOURCE=$(CHECK_SOURCE) \
	CHECK_SMP_PERIOD="$(CHECK_SMP_PERIOD)"

.PHONY: check-bist-netlist check-bist-netlist-bad
check-bist-netlist:
	@$(BIST_NETLIST) CHECK_OUT=$(CHECK_DIR)/bist_netlist tclsh checks/bist_netlist.tcl

check-bist-netlist-bad:
	$(call expect_failure,bist-netlist-bad,$(CHECK_DIR)/bist_netlist/bad.log,tests/cases/bist_netlist_bad/expected.txt,\
		env $(BIST_NETLIST) CHECK_OUT=$(CHECK_DIR)/bist_netlist/bad CHECK_FAULT_SED=tests/cases/bist_netlist_bad/stuck_cell.sed \
		CHECK_FAULTS="u_part2/u_dump_sram0.u_macro fantail_olc/u_dump_queue.u_sram1.u_macro" tclsh checks/bist_netlist.tcl)

# Spare reach of the spared layouts: every register to the nearest spare of each kind of the mix,
# and at the top the register file's and APB slave's registers to the nearest group. The bad input
# is a copy of the partition's layout without the group whose loss leaves the largest reach, or
# without the group CHECK_SPARE_GROUP.
CHECK_PARTITION_SPARE_SETTINGS ?= flow/olc_partition_spares/settings.tcl
CHECK_TOP_SPARE_SETTINGS ?= flow/fantail_olc_spares/settings.tcl
CHECK_SPARE_GROUP ?=
CHECK_SPARE_BAD_LAYOUT := $(CHECK_DIR)/bad/spare_removed.odb
# The top's table of spares that a metal-only change used (gate, spare, cell, ...), whose spares
# then count as design cells: reach is measured over the spares that are left
CHECK_TOP_SPARES_USED ?=

# $(1) level, $(2) layout, $(3) settings, $(4) the table of used spares or nothing. A run that ends without a verdict on its level cannot run.
define spare_reach
	log=$(CHECK_DIR)/$(1)/spare_reach.log; \
	mkdir -p $(CHECK_DIR)/$(1); \
	CHECK_LEVEL=$(1) CHECK_LAYOUT=$(2) CHECK_SPARE_SETTINGS=$(3) CHECK_SPARES_USED=$(4) CHECK_MACRO_LEFS=$(CHECK_PARTITION_LEF) \
		CHECK_FIGURES=$(CHECK_DIR)/$(1)/spare_reach.txt $(CHECK_LAYOUT_RUN) checks/spare_reach.tcl > $$log 2>&1 || status=1; \
	grep -Eq '^(PASS|FAIL)  spare-reach $(1): ' $$log || \
		{ echo "FAIL  spare-reach $(1): cannot run: no verdict, log in $$log" >> $$log; status=1; }; \
	$(CHECK_RESULT_FILTER) $$log || true
endef

.PHONY: check-spare-reach check-spare-reach-bad
check-spare-reach:
	@status=0; \
	$(call spare_reach,olc_partition,$(CHECK_PARTITION_LAYOUT),$(CHECK_PARTITION_SPARE_SETTINGS)); \
	$(call spare_reach,fantail_olc,$(CHECK_TOP_LAYOUT),$(CHECK_TOP_SPARE_SETTINGS),$(CHECK_TOP_SPARES_USED)); \
	exit $$status

check-spare-reach-bad:
	@mkdir -p $(CHECK_DIR)/bad
	@CHECK_LAYOUT=$(CHECK_PARTITION_LAYOUT) CHECK_SPARE_SETTINGS=$(CHECK_PARTITION_SPARE_SETTINGS) \
		CHECK_SPARE_GROUP=$(CHECK_SPARE_GROUP) CHECK_OUTPUT=$(CHECK_SPARE_BAD_LAYOUT) \
		$(CHECK_LAYOUT_RUN) checks/spare_remove_group.tcl > $(CHECK_DIR)/bad/spare_removed.log 2>&1 \
		|| { tail -n 3 $(CHECK_DIR)/bad/spare_removed.log; \
			echo "FAIL  spare-reach-bad: cannot run: no copy of $(CHECK_PARTITION_LAYOUT) without a group"; exit 1; }
	@grep '^removed' $(CHECK_DIR)/bad/spare_removed.log
	@echo "FAIL  spare-reach olc_partition:" > $(CHECK_DIR)/bad/spare_reach_expected.txt
	$(call expect_failure,spare-reach-bad,$(CHECK_DIR)/bad/spare_reach.log,$(CHECK_DIR)/bad/spare_reach_expected.txt,\
		env CHECK_LEVEL=olc_partition CHECK_LAYOUT=$(CHECK_SPARE_BAD_LAYOUT) \
		CHECK_SPARE_SETTINGS=$(CHECK_PARTITION_SPARE_SETTINGS) CHECK_FIGURES=$(CHECK_DIR)/bad/spare_reach.txt \
		$(CHECK_LAYOUT_RUN) checks/spare_reach.tcl)

# The used-spares table of the top with one free spare added to it, which the reach check must find
# still tied
CHECK_SPARE_FREE_NAME ?= spare_g00_nand2_1_0
.PHONY: check-spare-used-bad
check-spare-used-bad:
	@[ -f "$(CHECK_TOP_SPARES_USED)" ] || { echo "FAIL  spare-used-bad: cannot run: no table of used spares '$(CHECK_TOP_SPARES_USED)'"; exit 1; }
	@mkdir -p $(CHECK_DIR)/bad
	@{ cat $(CHECK_TOP_SPARES_USED); printf 'extra\t%s\tsg13g2_nand2_1\n' $(CHECK_SPARE_FREE_NAME); } > $(CHECK_DIR)/bad/spares_used.tsv
	@echo "FAIL  spare-reach fantail_olc used:" > $(CHECK_DIR)/bad/spare_used_expected.txt
	$(call expect_failure,spare-used-bad,$(CHECK_DIR)/bad/spare_used.log,$(CHECK_DIR)/bad/spare_used_expected.txt,\
		env CHECK_LEVEL=fantail_olc CHECK_LAYOUT=$(CHECK_TOP_LAYOUT) CHECK_SPARES_USED=$(CHECK_DIR)/bad/spares_used.tsv \
		CHECK_SPARE_SETTINGS=$(CHECK_TOP_SPARE_SETTINGS) CHECK_MACRO_LEFS=$(CHECK_PARTITION_LEF) \
		CHECK_FIGURES=$(CHECK_DIR)/bad/spare_used.txt $(CHECK_LAYOUT_RUN) checks/spare_reach.tcl)

# Reset crossings of the top's netlist: each register's and partition's reset from its own clock's
# synchronizer, and another clock's reset taken as data only at a named synchronizer's first stage
# (checks/reset_crossing.toml). A netlist other than the final one, such as a synthesized one:
#   make check-reset-crossing CHECK_DIR=build/checks_eco3 CHECK_RESET_CROSSING_NETLIST=build/fantail_olc_eco3/01_synth.v
#     CHECK_PARTITION_BUILD=build/olc_partition_lp
# The bad input is a copy of that netlist with one APB register reset from the sample domain's tree
# and one sample register's D on the APB domain's tree. check-reset-crossing-cannot-run shows the
# check stopping on inputs that it cannot judge.
CHECK_RESET_CROSSING_NETLIST ?= $(CHECK_TOP_BUILD)/final.v
CHECK_RESET_CROSSING_SETTINGS ?= checks/reset_crossing.toml
CHECK_RESET_CROSSING_MACROS ?= RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
CHECK_RESET_CROSSING_LIBS ?= $(CELL_LIB_SLOW) \
	$(foreach macro,$(CHECK_RESET_CROSSING_MACROS),$(KIT_DIR)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib) \
	$(CHECK_PARTITION_BUILD)/olc_partition_slow.lib
CHECK_RESET_CROSSING_OUT ?= $(CHECK_DIR)/reset_crossing
CHECK_RESET_CROSSING_APB_REGISTER ?= u_apb_slave.waiting
CHECK_RESET_CROSSING_APB_DONOR ?= u_apb_slave.request
CHECK_RESET_CROSSING_SMP_REGISTER ?= u_time_base.armed
RESET_CROSSING = CHECK_SETTINGS=$(CHECK_RESET_CROSSING_SETTINGS) CHECK_LIBS="$(CHECK_RESET_CROSSING_LIBS)"
RESET_CROSSING_DAMAGE = python3 tests/cases/reset_crossing_bad/damage.py
RESET_CROSSING_BAD := $(CHECK_RESET_CROSSING_OUT)/bad

.PHONY: check-reset-crossing check-reset-crossing-bad check-reset-crossing-cannot-run
check-reset-crossing:
	@$(RESET_CROSSING) CHECK_NETLIST=$(CHECK_RESET_CROSSING_NETLIST) \
		CHECK_REPORT=$(CHECK_RESET_CROSSING_OUT)/$(basename $(notdir $(CHECK_RESET_CROSSING_NETLIST))).txt \
		python3 checks/reset_crossing.py

check-reset-crossing-bad:
	@mkdir -p $(RESET_CROSSING_BAD)
	@$(RESET_CROSSING_DAMAGE) move-reset $(CHECK_RESET_CROSSING_NETLIST) $(RESET_CROSSING_BAD)/moved_reset_step.v \
		$(CHECK_RESET_CROSSING_APB_REGISTER) $(CHECK_RESET_CROSSING_SMP_REGISTER) > $(RESET_CROSSING_BAD)/damage.log
	@$(RESET_CROSSING_DAMAGE) reset-as-data $(RESET_CROSSING_BAD)/moved_reset_step.v $(RESET_CROSSING_BAD)/moved_reset.v \
		$(CHECK_RESET_CROSSING_SMP_REGISTER) $(CHECK_RESET_CROSSING_APB_DONOR) >> $(RESET_CROSSING_BAD)/damage.log
	@rm -f $(RESET_CROSSING_BAD)/moved_reset_step.v
	$(call expect_failure,reset-crossing-bad,$(RESET_CROSSING_BAD)/moved_reset.log,tests/cases/reset_crossing_bad/expected.txt,\
		env $(RESET_CROSSING) CHECK_NETLIST=$(RESET_CROSSING_BAD)/moved_reset.v python3 checks/reset_crossing.py)

# Each input must end in a 'cannot run' failure: no netlist, a latch, a pin that the cell lacks, a
# clock from a register's output, a netlist cut off
RESET_CROSSING_CANNOT_RUN := missing unknown-kind unknown-pin data-clock cut
check-reset-crossing-cannot-run:
	@mkdir -p $(RESET_CROSSING_BAD)
	@status=0; \
	for kind in $(RESET_CROSSING_CANNOT_RUN); do \
		netlist=$(RESET_CROSSING_BAD)/$$kind.v; \
		rm -f $$netlist; \
		if [ $$kind != missing ]; then \
			$(RESET_CROSSING_DAMAGE) $$kind $(CHECK_RESET_CROSSING_NETLIST) $$netlist $(CHECK_RESET_CROSSING_APB_REGISTER) \
				$(CHECK_RESET_CROSSING_SMP_REGISTER) > /dev/null || { echo "FAIL  reset-crossing-cannot-run $$kind: no damaged copy"; status=1; continue; }; \
		fi; \
		if $(RESET_CROSSING) CHECK_NETLIST=$$netlist python3 checks/reset_crossing.py > $(RESET_CROSSING_BAD)/$$kind.log 2>&1; then \
			echo "FAIL  reset-crossing-cannot-run $$kind: the check passed, log in $(RESET_CROSSING_BAD)/$$kind.log"; status=1; \
		elif grep -q '^FAIL  reset-crossing: cannot run: ' $(RESET_CROSSING_BAD)/$$kind.log; then \
			echo "PASS  reset-crossing-cannot-run $$kind: $$(grep -m1 '^FAIL' $(RESET_CROSSING_BAD)/$$kind.log | cut -c 23-)"; \
		else \
			echo "FAIL  reset-crossing-cannot-run $$kind: failed without 'cannot run', log in $(RESET_CROSSING_BAD)/$$kind.log"; status=1; \
		fi; \
		rm -f $$netlist; \
	done; \
	exit $$status
