# Top level

TOP := fantail_olc
MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SDC ?= constraints/fantail_olc_func.sdc
DESIGN_JSON := designs/fantail_olc.json

# Partition abstract, from the partition level's hand-off
PARTITION_DIR ?= build/olc_partition
PARTITION_LEF ?= $(PARTITION_DIR)/olc_partition.lef
PARTITION_LIB_SLOW ?= $(PARTITION_DIR)/olc_partition_slow.lib
PARTITION_LIB_FAST ?= $(PARTITION_DIR)/olc_partition_fast.lib
PARTITION_VIEWS = $(PARTITION_LEF) $(wildcard $(PARTITION_LIB_SLOW) $(PARTITION_LIB_FAST))

# Sources: the top's own RTL, with the partition as a black box
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES ?= $(filter-out rtl/partition/%,$(shell python3 -c 'import json, os, sys; design = json.load(open(sys.argv[1])); print(" ".join(f for f in map(os.path.expandvars, design["files"]) if not f.startswith(os.environ["PDK_ROOT"])))' $(DESIGN_JSON))) rtl/partition/olc_partition.sv
RTL_INCLUDES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON))
else
RTL_FILES ?= rtl/olc_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/partition/olc_partition.sv
RTL_INCLUDES ?=
endif
RTL_PARAMETERS ?=
SYNTH_KEEP_MODULES := olc_sync olc_reset_sync
SYNTH_BLACKBOXES := olc_partition

# Stages
STAGES := 01_synth 02_floorplan 03_macros 04_pins 05_scan_swap 06_grid 07_global_place 08_scan_stitch 09_detail_place
REPORT_STAGES := place_report place_picture

01_synth_SCRIPT := $(SYNTH_SCRIPT)
01_synth_OUTPUT := $(BUILD_DIR)/01_synth.v
01_synth_RUN := $(SYNTH_RUN)
01_synth_COMMON := $(SDC) tools/tools.mk
01_synth_FILES := $(RTL_FILES) $(wildcard $(DESIGN_JSON)) $(wildcard $(PARTITION_LIB_SLOW))
01_synth_VARIABLES := $(TOP) $(MACROS) $(RTL_INCLUDES) $(RTL_PARAMETERS) $(SYNTH_KEEP_MODULES) $(SYNTH_BLACKBOXES) $(SYNTH_DONT_USE) $(SYNTH_EFFORT)

# Every layout stage reads the partition abstract
$(foreach stage,$(filter-out 01_synth,$(STAGES)) place_report,$(eval $(stage)_FILES := flow/fantail_olc/level.tcl $(PARTITION_VIEWS)))

place_report_AFTER := 09_detail_place
place_report_OUTPUT := $(BUILD_DIR)/placed.def
place_picture_AFTER := place_report
place_picture_SCRIPT := flow/fantail_olc/picture.tcl
place_picture_COMMON := flow/common/kit.tcl flow/fantail_olc/settings.tcl $(PARTITION_LEF)
place_picture_OUTPUT := $(BUILD_DIR)/reports/placed.png
place_picture_RUN = PICTURE_DEF=$(BUILD_DIR)/placed.def PICTURE=$(place_picture_OUTPUT) $(PICTURE_RUN)

.PHONY: place
place: place_report place_picture

# Synthesis inputs
export RTL_FILES RTL_INCLUDES RTL_PARAMETERS SYNTH_KEEP_MODULES SYNTH_BLACKBOXES SYNTH_DONT_USE SYNTH_EFFORT REGISTER_CELLS TECH_LEF
export SYNTH_LIBS = $(CELL_LIB_SLOW) $(MACRO_LIB_SLOW) $(wildcard $(PARTITION_LIB_SLOW))
export SYNTH_NETLIST = $(BUILD_DIR)/01_synth.v
export SYNTH_REPORT = $(BUILD_DIR)/reports/synth.txt
export SYNTH_TIE_HIGH = $(TIE_HIGH)
export SYNTH_TIE_LOW = $(TIE_LOW)

# Layout inputs
export PARTITION_LEF PARTITION_LIB_SLOW PARTITION_LIB_FAST
