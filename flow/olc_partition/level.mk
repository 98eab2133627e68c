# Partition level

TOP := olc_partition
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SDC ?= constraints/olc_partition_func.sdc
DESIGN_JSON := designs/olc_partition.json

# Sources from the design description once it exists; the kit's own models stay out, since macros come from Liberty
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES ?= $(shell python3 -c 'import json, os, sys; design = json.load(open(sys.argv[1])); print(" ".join(f for f in map(os.path.expandvars, design["files"]) if not f.startswith(os.environ["PDK_ROOT"])))' $(DESIGN_JSON))
RTL_INCLUDES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON))
else
RTL_FILES ?= rtl/olc_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/partition/*.sv))
RTL_INCLUDES ?=
endif
RTL_PARAMETERS ?=
SYNTH_KEEP_MODULES := olc_sync* olc_reset_sync*

# Stages
STAGES := 01_synth 02_floorplan 03_macros 04_pins 05_scan_swap 06_grid 07_global_place 08_scan_stitch 09_detail_place \
	10_cts 11_global_route 12_antennas 13_detail_route 14_fill 15_eco 16_final
REPORT_STAGES := place_report place_picture

01_synth_SCRIPT := $(SYNTH_SCRIPT)
01_synth_OUTPUT := $(BUILD_DIR)/01_synth.v
01_synth_RUN := $(SYNTH_RUN)
01_synth_COMMON = $(SDC_FILES) tools/tools.mk
01_synth_FILES = $(RTL_FILES) $(wildcard $(DESIGN_JSON))
01_synth_VARIABLES := $(TOP) $(MACROS) $(RTL_INCLUDES) $(RTL_PARAMETERS) $(SYNTH_KEEP_MODULES) $(SYNTH_DONT_USE) $(SYNTH_EFFORT)

10_cts_FILES := flow/common/clock_report.tcl
16_final_FILES := flow/common/clock_report.tcl
16_final_RUN = CORNERS="slow typ fast" $(PNR_RUN)

# Stream-out from the final DEF
REPORT_STAGES += gds
gds_AFTER := 16_final
gds_SCRIPT := flow/common/gds.tcl
gds_OUTPUT := $(BUILD_DIR)/final.gds
gds_RUN = STAGE_INPUT=$(BUILD_DIR)/final.def $(PNR_RUN)

place_report_AFTER := 09_detail_place
place_report_OUTPUT := $(BUILD_DIR)/placed.def
place_picture_AFTER := place_report
place_picture_SCRIPT := flow/common/picture.tcl
place_picture_OUTPUT := $(BUILD_DIR)/reports/placed.png
place_picture_RUN = PICTURE_DEF=$(BUILD_DIR)/placed.def PICTURE=$(place_picture_OUTPUT) $(PICTURE_RUN)

.PHONY: place
place: place_report place_picture

# Final gate: constraints, macros, supplies, routes and slack against signoff/pending
REPORT_STAGES += gate
gate_AFTER := 16_final
gate_SCRIPT := flow/common/gate.tcl
gate_OUTPUT := $(BUILD_DIR)/reports/gate.txt
gate_FILES := flow/common/gate_items.tcl signoff/pending
gate_RUN = GATE_PENDING=signoff/pending $(PNR_RUN)

# Picture of the finished partition
REPORT_STAGES += final_picture
final_picture_AFTER := 16_final
final_picture_SCRIPT := flow/common/picture.tcl
final_picture_OUTPUT := $(BUILD_DIR)/reports/final.png
final_picture_RUN = PICTURE_DEF=$(BUILD_DIR)/final.def PICTURE=$(final_picture_OUTPUT) $(PICTURE_RUN)

.PHONY: final
final: gds views gate final_picture

# Hand-off views from the latest checkpoint of the layout, the placed one until the block is routed
VIEW_SOURCES := 09_detail_place 10_cts 16_final
VIEWS_FROM ?= $(or $(lastword $(foreach stage,$(VIEW_SOURCES),$(if $(wildcard $($(stage)_OUTPUT)),$(stage)))),$(lastword $(VIEW_SOURCES)))
VIEW_CORNERS := slow typ fast
REPORT_STAGES += abstract $(addprefix timing_,$(VIEW_CORNERS))

abstract_AFTER = $(VIEWS_FROM)
abstract_OUTPUT := $(BUILD_DIR)/$(TOP).lef
abstract_SCRIPT := flow/common/abstract.tcl

define timing_view
timing_$(1)_AFTER = $$(VIEWS_FROM)
timing_$(1)_OUTPUT := $(BUILD_DIR)/$(TOP)_$(1).lib
timing_$(1)_SCRIPT := flow/common/timing_model.tcl
timing_$(1)_RUN = CORNERS=$(1) $$(PNR_RUN)
timing_$(1)_VARIABLES = $$(TOP) $$(MACROS) $(1)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(corner))))

.PHONY: views
views: abstract $(addprefix timing_,$(VIEW_CORNERS))

# Synthesis inputs
export RTL_FILES RTL_INCLUDES RTL_PARAMETERS SYNTH_KEEP_MODULES SYNTH_DONT_USE SYNTH_EFFORT REGISTER_CELLS TECH_LEF
export SYNTH_LIBS = $(CELL_LIB_SLOW) $(MACRO_LIB_SLOW)
export SYNTH_NETLIST = $(BUILD_DIR)/01_synth.v
export SYNTH_REPORT = $(BUILD_DIR)/reports/synth.txt
export SYNTH_TIE_HIGH = $(TIE_HIGH)
export SYNTH_TIE_LOW = $(TIE_LOW)
