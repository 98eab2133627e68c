# Workload power of a routed level by group and unit, under the sign-off's activity annotation
#
#   make power-breakdown BREAKDOWN_LEVEL=olc_partition_spares BREAKDOWN_CONFIG=olc_partition_spares
#   make power-breakdown BREAKDOWN_LEVEL=fantail_olc_eco2 BREAKDOWN_CONFIG=fantail_olc_eco2
#
# BREAKDOWN_CONFIG names the sign-off configuration whose run left the activity and report.json, and
# whose [power] macro_mw gives the partition copies at the top. A sign-off run in another folder is
# named by BREAKDOWN_ACTIVITY and BREAKDOWN_REPORT. The report and the per-instance tables go to
# build/power/LEVEL. BREAKDOWN_EXPLANATION lets a total beyond 2% of the sign-off's pass with its
# reason printed.

BREAKDOWN_LEVEL ?= $(LEVEL)
BREAKDOWN_CONFIG ?= $(BREAKDOWN_LEVEL)
BREAKDOWN_DIR = build/power/$(BREAKDOWN_LEVEL)
BREAKDOWN_DEF ?= $(BUILD_DIR)/final.def
BREAKDOWN_NETLIST ?= $(BUILD_DIR)/final.v
# The typical SPEF: the level's own final_typ.spef, or the extraction that its typical timing view takes
BREAKDOWN_SPEF ?= $(or $(VIEW_SPEF_typ),$(BUILD_DIR)/final_typ.spef)
BREAKDOWN_SIGNOFF = build/signoff/$(BREAKDOWN_CONFIG)
BREAKDOWN_ACTIVITY ?= $(BREAKDOWN_SIGNOFF)/activity/activity.tcl
BREAKDOWN_REPORT ?= $(BREAKDOWN_SIGNOFF)/report.json
BREAKDOWN_EXPLANATION ?=

# The table is made in OpenROAD, whose OpenSTA the sign-off's power check runs. OpenSTA adds a clock
# pin's unconditioned internal-power table to the state-dependent ones, while the layout tool uses it
# only in states that no condition covers. The layout tool's table is made too, for its accounting of
# the registers.
BREAKDOWN_RUN ?= $(PICTURE_RUN)
BREAKDOWN_SECOND_RUN ?= $(PNR_RUN)

# The sign-off's power check reads the OpenROAD flow scripts' copy of the kit's typical Liberty
# (revision 0.1.3). The kit's own (0.1.4) has wider pin capacitance ranges, which raise switching
# power in OpenSTA by about 5%.
BREAKDOWN_CELL_LIB ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

breakdown_macro_mw = $$(python3 -c 'import sys, tomllib; \
	table = tomllib.load(open(sys.argv[1], "rb")).get("power", {}).get("macro_mw", {}); \
	print(" ".join(f"--macro-mw {cell}={value}" for cell, value in table.items()))' signoff/$(BREAKDOWN_CONFIG).toml)

breakdown_run_name = make power-breakdown BREAKDOWN_LEVEL=$(BREAKDOWN_LEVEL) BREAKDOWN_CONFIG=$(BREAKDOWN_CONFIG)

# Per-instance table $(2).tsv from breakdown.tcl in the tool that $(1) starts
breakdown_table = STAGE=breakdown CORNERS=typ BREAKDOWN_NETLIST=$(BREAKDOWN_NETLIST) BREAKDOWN_SPEF=$(BREAKDOWN_SPEF) \
	BREAKDOWN_CELL_LIB=$(BREAKDOWN_CELL_LIB) BREAKDOWN_ACTIVITY=$(BREAKDOWN_ACTIVITY) BREAKDOWN_TSV=$(BREAKDOWN_DIR)/$(2).tsv \
	$(1) flow/lp/breakdown.tcl > $(BREAKDOWN_DIR)/$(2).log 2>&1 \
	|| { message=$$(grep -m1 '^Error: ' $(BREAKDOWN_DIR)/$(2).log | sed 's/^Error: [^,]*, [0-9]* //' || true); \
	echo "FAIL  power-breakdown: $${message:-cannot run: no power table, log in $(BREAKDOWN_DIR)/$(2).log}"; exit 1; }

# The level's settings (SRAMs, blocks, SDC, SPEF) come from its own make file
.PHONY: power-breakdown power-breakdown-bad
ifeq ($(BREAKDOWN_LEVEL),$(LEVEL))
power-breakdown:
	@for input in $(BREAKDOWN_DEF) $(BREAKDOWN_NETLIST) $(BREAKDOWN_SPEF) $(BREAKDOWN_CELL_LIB) $(BREAKDOWN_ACTIVITY) \
		$(BREAKDOWN_REPORT) signoff/$(BREAKDOWN_CONFIG).toml; do \
		test -f $$input || { echo "FAIL  power-breakdown: cannot run: $$input is missing"; exit 1; }; \
	done
	@mkdir -p $(BREAKDOWN_DIR)
	@$(call breakdown_table,$(BREAKDOWN_RUN),breakdown)
	@$(call breakdown_table,$(BREAKDOWN_SECOND_RUN),layout_tool)
	@python3 flow/lp/breakdown.py $(BREAKDOWN_DIR)/breakdown.tsv $(BREAKDOWN_NETLIST) $(BREAKDOWN_REPORT) $(breakdown_macro_mw) \
		--layout $(BREAKDOWN_DEF) --second-table $(BREAKDOWN_DIR)/layout_tool.tsv \
		--tool "$(firstword $(filter-out QT_QPA_PLATFORM=%,$(BREAKDOWN_RUN)))" --cell-lib $(BREAKDOWN_CELL_LIB) \
		--wires $(BREAKDOWN_SPEF) --activity $(BREAKDOWN_ACTIVITY) \
		--explanation "$(BREAKDOWN_EXPLANATION)" --output $(BREAKDOWN_DIR)/breakdown.txt \
		--run "$(breakdown_run_name) in the tree of $$(git rev-parse --short HEAD), $$(date -u '+%Y-%m-%d %H:%M UTC')"

# The same run on two broken copies of the activity, one without the line of the first pin named D
# and one with that line cut short, must fail on each
BREAKDOWN_BAD_DIR = $(BREAKDOWN_DIR)/bad
power-breakdown-bad:
	@test -f $(BREAKDOWN_ACTIVITY) || { echo "FAIL  power-breakdown-bad: cannot run: $(BREAKDOWN_ACTIVITY) is missing"; exit 1; }
	@mkdir -p $(BREAKDOWN_BAD_DIR)
	@line=$$(grep -n -m1 '\.D)" ' $(BREAKDOWN_ACTIVITY) | cut -d: -f1 || true); \
	test -n "$$line" || { echo "FAIL  power-breakdown-bad: cannot run: no data pin in $(BREAKDOWN_ACTIVITY)"; exit 1; }; \
	sed "$${line}d" $(BREAKDOWN_ACTIVITY) > $(BREAKDOWN_BAD_DIR)/activity_removed.tcl; \
	sed "$${line}s/ {.*//" $(BREAKDOWN_ACTIVITY) > $(BREAKDOWN_BAD_DIR)/activity_cut.tcl; \
	echo "FAIL  power-breakdown: pins without activity in $(BREAKDOWN_BAD_DIR)/activity_removed.tcl: 1," \
		> $(BREAKDOWN_BAD_DIR)/removed_expected.txt; \
	echo "FAIL  power-breakdown: unparsed line $(BREAKDOWN_BAD_DIR)/activity_cut.tcl:$$line:" \
		> $(BREAKDOWN_BAD_DIR)/cut_expected.txt
	$(call expect_failure,power-breakdown-removed-line,$(BREAKDOWN_BAD_DIR)/removed.log,$(BREAKDOWN_BAD_DIR)/removed_expected.txt,\
		$(MAKE) --no-print-directory power-breakdown BREAKDOWN_ACTIVITY=$(BREAKDOWN_BAD_DIR)/activity_removed.tcl \
		BREAKDOWN_DIR=$(BREAKDOWN_BAD_DIR)/removed)
	$(call expect_failure,power-breakdown-cut-line,$(BREAKDOWN_BAD_DIR)/cut.log,$(BREAKDOWN_BAD_DIR)/cut_expected.txt,\
		$(MAKE) --no-print-directory power-breakdown BREAKDOWN_ACTIVITY=$(BREAKDOWN_BAD_DIR)/activity_cut.tcl \
		BREAKDOWN_DIR=$(BREAKDOWN_BAD_DIR)/cut)
else
power-breakdown power-breakdown-bad:
	@$(MAKE) --no-print-directory $@ LEVEL=$(BREAKDOWN_LEVEL)
endif
