# Partition ECO 1: the released partition's routed database with the patched RTL's changes

TOP := olc_partition
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SDC ?= constraints/olc_partition_func.sdc
BASE_LEVEL := olc_partition
BASE_BUILD := build/$(BASE_LEVEL)
BASE_DATABASE := $(BASE_BUILD)/16_final.odb

# Sources: the patched copy, whose file list is the frozen design's
DESIGN_JSON := $(ECO1_SOURCE)/designs/olc_partition.json
RTL_FILES ?= $(addprefix $(ECO1_SOURCE)/,$(shell python3 -c 'import json, os, sys; design = json.load(open(sys.argv[1])); print(" ".join(f for f in map(os.path.expandvars, design["files"]) if not f.startswith(os.environ["PDK_ROOT"])))' designs/olc_partition.json))
RTL_INCLUDES ?=
RTL_PARAMETERS ?=
SYNTH_KEEP_MODULES := olc_sync* olc_reset_sync*

# Stages
STAGES := 01_synth 02_points 03_patch 04_repair 05_final
REPORT_STAGES :=

01_synth_SCRIPT := $(SYNTH_SCRIPT)
01_synth_OUTPUT := $(BUILD_DIR)/01_synth.v
01_synth_RUN := $(SYNTH_RUN)
01_synth_COMMON = $(SDC_FILES) tools/tools.mk
01_synth_FILES = $(RTL_FILES)
01_synth_VARIABLES := $(TOP) $(MACROS) $(RTL_INCLUDES) $(RTL_PARAMETERS) $(SYNTH_KEEP_MODULES) $(SYNTH_DONT_USE) $(SYNTH_EFFORT)
$(STAMP_DIR)/01_synth.hash: eco1-source

# Points whose function the patch changes, from the release's netlist against the patched one
02_points_SCRIPT := $(ECO_POINTS_SCRIPT)
02_points_OUTPUT := $(BUILD_DIR)/points.txt
02_points_RUN = ECO_RELEASE_NETLIST=$(BASE_BUILD)/01_synth.v ECO_NETLIST=$(BUILD_DIR)/01_synth.v \
	ECO_LIBS="$(CELL_LIB_SLOW) $(MACRO_LIB_SLOW)" ECO_CLOCKS=smp_clk ECO_WORK=$(BUILD_DIR)/points $(ECO_POINTS_RUN)
02_points_COMMON := tools/tools.mk
02_points_FILES = $(BASE_BUILD)/01_synth.v

# Patch on the routed database: the points' cones from the patched netlist, placed in free sites
03_patch_SCRIPT := flow/eco/patch.tcl
03_patch_FILES = flow/eco/cones.py flow/eco/sites.tcl $(BASE_DATABASE)
03_patch_RUN = STAGE_INPUT=$(BASE_DATABASE) ECO_NETLIST=$(BUILD_DIR)/01_synth.v ECO_POINTS=$(BUILD_DIR)/points.txt \
	ECO_BASE_BUILD=$(BASE_BUILD) $(PNR_RUN)

04_repair_SCRIPT := flow/eco/repair.tcl
04_repair_FILES = flow/eco/sites.tcl flow/common/gate_items.tcl

05_final_SCRIPT := flow/common/final.tcl
05_final_FILES := flow/common/clock_report.tcl
05_final_RUN = CORNERS="slow typ fast" $(PNR_RUN)

# Stream-out from the final DEF
REPORT_STAGES += gds
gds_AFTER := 05_final
gds_SCRIPT := flow/common/gds.tcl
gds_OUTPUT := $(BUILD_DIR)/final.gds
gds_RUN = STAGE_INPUT=$(BUILD_DIR)/final.def $(PNR_RUN)

# Final gate, picture, views, as at release
REPORT_STAGES += gate
gate_AFTER := 05_final
gate_SCRIPT := flow/common/gate.tcl
gate_OUTPUT := $(BUILD_DIR)/reports/gate.txt
gate_FILES := flow/common/gate_items.tcl signoff/pending
gate_RUN = GATE_PENDING=signoff/pending $(PNR_RUN)

REPORT_STAGES += final_picture
final_picture_AFTER := 05_final
final_picture_SCRIPT := flow/common/picture.tcl
final_picture_OUTPUT := $(BUILD_DIR)/reports/final.png
final_picture_RUN = PICTURE_DEF=$(BUILD_DIR)/final.def PICTURE=$(final_picture_OUTPUT) $(PICTURE_RUN)

VIEW_CORNERS := slow typ fast
REPORT_STAGES += abstract $(addprefix timing_,$(VIEW_CORNERS))
abstract_AFTER := 05_final
abstract_OUTPUT := $(BUILD_DIR)/$(TOP).lef
abstract_SCRIPT := flow/common/abstract.tcl

define timing_view
timing_$(1)_AFTER := 05_final
timing_$(1)_OUTPUT := $(BUILD_DIR)/$(TOP)_$(1).lib
timing_$(1)_SCRIPT := flow/common/timing_model.tcl
timing_$(1)_RUN = CORNERS=$(1) $$(PNR_RUN)
timing_$(1)_VARIABLES = $$(TOP) $$(MACROS) $(1)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(corner))))

.PHONY: views final
views: abstract $(addprefix timing_,$(VIEW_CORNERS))
final: gds views gate final_picture

# Synthesis inputs
export RTL_FILES RTL_INCLUDES RTL_PARAMETERS SYNTH_KEEP_MODULES SYNTH_DONT_USE SYNTH_EFFORT REGISTER_CELLS TECH_LEF
export SYNTH_LIBS = $(CELL_LIB_SLOW) $(MACRO_LIB_SLOW)
export SYNTH_NETLIST = $(BUILD_DIR)/01_synth.v
export SYNTH_REPORT = $(BUILD_DIR)/reports/synth.txt
export SYNTH_TIE_HIGH = $(TIE_HIGH)
export SYNTH_TIE_LOW = $(TIE_LOW)
