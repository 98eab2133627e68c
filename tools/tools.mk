# Tools for each step

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
PICTURE_TOOL := openroad

SYNTH_SCRIPT := tools/synth.tcl
HOOK_DIR := tools/hooks

# Synthesis: a Tcl script, its inputs in the environment
SYNTH_RUN = $(SYNTH_TOOL)
SYNTH_EFFORT ?= medium

# Layout: OpenROAD's commands, one script per stage
PNR_RUN = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# The router's database is not readable by OpenROAD, so pictures start from DEF
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# Tools that a build needs on PATH
TOOLS_NEEDED := $(SYNTH_TOOL) $(PNR_TOOL) $(PICTURE_TOOL)
.PHONY: check-tools
check-tools:
	@for tool in $(TOOLS_NEEDED); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; echo "found $$tool"; done

# Equivalence of the level's last netlist with its RTL, partitions as black boxes
EQUIV_TOOL := eqcheck
EQUIV_NETLIST ?= $(BUILD_DIR)/final.v
EQUIV_BUDGET ?= 1800
EQUIV_BAD_GATE ?= sg13g2_nand2_1:sg13g2_nor2_1
# Synthesis stages that guide the proof; a level that starts from another level's netlist names that one's
EQUIV_HINTS ?= $(BUILD_DIR)/01_synth.stages
EQUIV_RUN = EQUIV_TOP=$(TOP) EQUIV_RTL="$(RTL_FILES)" EQUIV_INCLUDES="$(RTL_INCLUDES)" \
	EQUIV_LIBS="$(CELL_LIB_SLOW) $(MACRO_LIB_SLOW)" EQUIV_BLACKBOXES="$(SYNTH_BLACKBOXES)" \
	EQUIV_CLOCKS="$$(python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(DESIGN_JSON))" \
	EQUIV_HINTS=$(EQUIV_HINTS) EQUIV_REMOVE_PORTS=scan_out EQUIV_CONSTANTS=scan_en=0 \
	EQUIV_FILL_CELLS="sg13g2_fill_[0-9]+ sg13g2_decap_[0-9]+" EQUIV_DIODE_CELLS=sg13g2_antennanp \
	EQUIV_THREADS=$(THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET) tools/equiv.sh
TOOLS_NEEDED += $(EQUIV_TOOL)

.PHONY: equiv equiv-bad
equiv:
	@EQUIV_NETLIST=$(EQUIV_NETLIST) EQUIV_DIR=$(BUILD_DIR)/equiv $(EQUIV_RUN)

# The same proof on a copy of the netlist with one gate changed must end on a difference
equiv-bad:
	@mkdir -p $(BUILD_DIR)/equiv_bad
	@echo "FAIL  equiv $(TOP)-bad: not equivalent" > $(BUILD_DIR)/equiv_bad/expected.txt
	$(call expect_failure,equiv-bad,$(BUILD_DIR)/equiv_bad/run.log,$(BUILD_DIR)/equiv_bad/expected.txt,\
		env EQUIV_NAME=$(TOP)-bad EQUIV_NETLIST=$(EQUIV_NETLIST) EQUIV_DIR=$(BUILD_DIR)/equiv_bad/work \
		EQUIV_CHANGE_GATE=$(EQUIV_BAD_GATE) $(EQUIV_RUN))

# Points that an ECO changes: the release's netlist against the patched one, register by register
ECO_POINTS_SCRIPT := tools/eco_points.sh
ECO_POINTS_RUN = EQUIV_THREADS=$(THREADS) ECO_REGISTER_CELLS='$(REGISTER_CELLS)' bash
