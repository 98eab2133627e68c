# 150 MHz partition: revision 5 (f150/rtl.patch on release 1.5's sources) laid out anew with the
# partition's flow at 6.666 ns in release 1.5's outline, then given release 1.2's spare cells
TOP := olc_partition
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SDC ?= constraints/olc_partition_f150_func.sdc
LEVEL_FLOW := olc_partition
# The hand-off's functional constraints are the level's own
MODE_SDC_func := $(SDC)
02_floorplan_SCRIPT := flow/olc_partition_f150/floorplan.tcl

# Sources: the 150 MHz copy (revision 5)
DESIGN_JSON := $(F150_SOURCE)/designs/olc_partition.json
RTL_FILES ?= $(addprefix $(F150_SOURCE)/,$(shell python3 -c 'import json, os, sys; design = json.load(open(sys.argv[1])); print(" ".join(f for f in map(os.path.expandvars, design["files"]) if not f.startswith(os.environ["PDK_ROOT"])))' designs/olc_partition.json))
RTL_INCLUDES ?=
RTL_PARAMETERS ?=
SYNTH_KEEP_MODULES := olc_sync* olc_reset_sync*

# Stages: the partition's flow to the ECO stage, then the spare groups on that database
STAGES := 01_synth 02_floorplan 03_macros 04_pins 05_scan_swap 06_grid 07_global_place 08_scan_stitch 09_detail_place \
	10_cts 11_global_route 12_antennas 13_detail_route 14_fill 15_eco 16_spare_room 17_spare_pattern 18_spare_insert 19_final
REPORT_STAGES := place_report place_picture

01_synth_SCRIPT := $(SYNTH_SCRIPT)
01_synth_OUTPUT := $(BUILD_DIR)/01_synth.v
01_synth_RUN := $(SYNTH_RUN)
01_synth_COMMON = $(SDC_FILES) tools/tools.mk
01_synth_FILES = $(RTL_FILES)
01_synth_VARIABLES := $(TOP) $(MACROS) $(RTL_INCLUDES) $(RTL_PARAMETERS) $(SYNTH_KEEP_MODULES) $(SYNTH_DONT_USE) $(SYNTH_EFFORT)
$(STAMP_DIR)/01_synth.hash: f150-source

10_cts_FILES := flow/common/clock_report.tcl

# Room held for the spare groups since the floorplan, given back as fill
02_floorplan_FILES := flow/lp/spare_room_boxes.tcl
16_spare_room_SCRIPT := flow/lp/spare_room.tcl
16_spare_room_FILES := flow/lp/spare_room_boxes.tcl

# Pins copied from release 1.5's partition
PINS_REFERENCE := build/olc_partition_lp/final.def
04_pins_SCRIPT := flow/lp/pins_from.tcl
04_pins_RUN = PINS_REFERENCE_DEF=$(PINS_REFERENCE) $(PNR_RUN)
04_pins_FILES := $(PINS_REFERENCE)

# Spare groups by the spared partition's pattern, on the routed database
17_spare_pattern_OUTPUT := $(BUILD_DIR)/spare_points.txt
17_spare_pattern_SCRIPT := flow/spares/pattern.tcl
17_spare_pattern_FILES = flow/spares/common.tcl flow/eco/sites.tcl
17_spare_pattern_RUN = STAGE_INPUT=$(BUILD_DIR)/16_spare_room.odb SPARE_POINTS=$(BUILD_DIR)/spare_points.txt $(PNR_RUN)

18_spare_insert_SCRIPT := flow/spares/insert.tcl
18_spare_insert_FILES = flow/spares/common.tcl flow/spares/restore.py flow/spares/check_def.tcl flow/eco/sites.tcl
18_spare_insert_RUN = STAGE_INPUT=$(BUILD_DIR)/16_spare_room.odb SPARE_BASE_BUILD=$(BUILD_DIR) SPARE_POINTS=$(BUILD_DIR)/spare_points.txt \
	SPARE_CHECK_RUN="$(PNR_RUN)" $(PNR_RUN)

19_final_SCRIPT := flow/common/final.tcl
19_final_FILES := flow/common/clock_report.tcl
19_final_RUN = CORNERS="slow typ fast" $(PNR_RUN)

# Stream-out from the final DEF
REPORT_STAGES += gds
gds_AFTER := 19_final
gds_SCRIPT := flow/common/gds.tcl
gds_OUTPUT := $(BUILD_DIR)/final.gds
gds_RUN = STAGE_INPUT=$(BUILD_DIR)/final.def $(PNR_RUN)

place_report_AFTER := 09_detail_place
place_report_SCRIPT := flow/common/place_report.tcl
place_report_OUTPUT := $(BUILD_DIR)/placed.def
place_picture_AFTER := place_report
place_picture_SCRIPT := flow/common/picture.tcl
place_picture_OUTPUT := $(BUILD_DIR)/reports/placed.png
place_picture_RUN = PICTURE_DEF=$(BUILD_DIR)/placed.def PICTURE=$(place_picture_OUTPUT) $(PICTURE_RUN)

.PHONY: place
place: place_report place_picture

# Final gate, picture, views, as at release
REPORT_STAGES += gate
gate_AFTER := 19_final
gate_SCRIPT := flow/common/gate.tcl
gate_OUTPUT := $(BUILD_DIR)/reports/gate.txt
gate_FILES := flow/common/gate_items.tcl signoff/pending
gate_RUN = GATE_PENDING=signoff/pending $(PNR_RUN)

REPORT_STAGES += final_picture
final_picture_AFTER := 19_final
final_picture_SCRIPT := flow/common/picture.tcl
final_picture_OUTPUT := $(BUILD_DIR)/reports/final.png
final_picture_RUN = PICTURE_DEF=$(BUILD_DIR)/final.def PICTURE=$(final_picture_OUTPUT) $(PICTURE_RUN)

# Hand-off views, one corner a session
VIEW_CORNERS := slow typ fast
REPORT_STAGES += abstract $(addprefix timing_,$(VIEW_CORNERS))
abstract_AFTER := 19_final
abstract_OUTPUT := $(BUILD_DIR)/$(TOP).lef
abstract_SCRIPT := flow/common/abstract.tcl

define timing_view
timing_$(1)_AFTER := 19_final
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

# Worst paths by class after the clock tree (flow/f150/classes.tcl)
REPORT_STAGES += path_classes
path_classes_AFTER := 10_cts
path_classes_SCRIPT := flow/f150/path_classes.tcl
path_classes_OUTPUT := $(BUILD_DIR)/reports/path_classes.txt
path_classes_FILES := flow/f150/classes.tcl

# The same classes on the final database, with extracted parasitics, over every endpoint within 10 ns
REPORT_STAGES += final_classes
final_classes_AFTER := 19_final
final_classes_SCRIPT := flow/f150/path_classes.tcl
final_classes_OUTPUT := $(BUILD_DIR)/reports/final_classes.txt
final_classes_FILES := flow/f150/classes.tcl
final_classes_RUN = PATH_CLASS_WINDOW=10.0 $(PNR_RUN)
final_classes_VARIABLES = $(TOP) $(MACROS) 10.0
