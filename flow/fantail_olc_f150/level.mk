# 150 MHz top: revision 5 (f150/rtl.patch on release 1.5's sources) laid out anew with the top's flow
# at 6.666 ns on the 150 MHz partition's views, in release 1.5's outline with its pins, then given
# release 1.2's spare cells
TOP := fantail_olc
MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SDC ?= constraints/fantail_olc_f150_func.sdc
LEVEL_FLOW := fantail_olc
# The hand-off's functional constraints are the level's own
MODE_SDC_func := $(SDC)
PARTITION_BUILD := build/olc_partition_f150

# Partition views, from the 150 MHz partition's hand-off
BLOCK_LEFS := $(PARTITION_BUILD)/olc_partition.lef
BLOCK_LIBS_SLOW := $(PARTITION_BUILD)/olc_partition_slow.lib
BLOCK_LIBS_FAST := $(PARTITION_BUILD)/olc_partition_fast.lib
BLOCK_LIBS_TYP := $(PARTITION_BUILD)/olc_partition_typ.lib

# Sources: the 150 MHz copy (revision 5) of the top's own RTL, with the partition as a black box
DESIGN_JSON := $(F150_SOURCE)/designs/fantail_olc.json
RTL_FILES ?= $(addprefix $(F150_SOURCE)/,$(filter-out rtl/partition/%,$(shell python3 -c 'import json, os, sys; design = json.load(open(sys.argv[1])); print(" ".join(f for f in map(os.path.expandvars, design["files"]) if not f.startswith(os.environ["PDK_ROOT"])))' designs/fantail_olc.json)) rtl/partition/olc_partition.sv) $(F150_SOURCE)/rtl/common/olc_ready_sync.sv
RTL_INCLUDES ?=
RTL_PARAMETERS ?=
SYNTH_KEEP_MODULES := olc_sync olc_reset_sync olc_ready_sync
SYNTH_BLACKBOXES := olc_partition

# Stages: the top's flow to the ECO stage, then the spare groups on that database
STAGES := 01_synth 02_floorplan 03_macros 04_pins 05_scan_swap 06_grid 07_global_place 08_scan_stitch 09_detail_place \
  10_clock_tree 11_repair 12_antennas 13_global_route 14_detail_route 15_fill 16_eco 17_spare_pattern 18_spare_insert
REPORT_STAGES := place_report place_picture final_report abstract gds

01_synth_SCRIPT := $(SYNTH_SCRIPT)
01_synth_OUTPUT := $(BUILD_DIR)/01_synth.v
01_synth_RUN := $(SYNTH_RUN)
01_synth_COMMON := $(SDC) tools/tools.mk
01_synth_FILES := $(RTL_FILES) $(wildcard $(BLOCK_LIBS_SLOW))
01_synth_VARIABLES := $(TOP) $(MACROS) $(RTL_INCLUDES) $(RTL_PARAMETERS) $(SYNTH_KEEP_MODULES) $(SYNTH_BLACKBOXES) $(SYNTH_DONT_USE) $(SYNTH_EFFORT)
$(STAMP_DIR)/01_synth.hash: f150-source

# Pins copied from release 1.5's top
PINS_REFERENCE := build/fantail_olc_eco3/final.def
04_pins_SCRIPT := flow/lp/pins_from.tcl
04_pins_RUN = PINS_REFERENCE_DEF=$(PINS_REFERENCE) $(PNR_RUN)

# Every layout stage reads the top's own procedures
$(foreach stage,$(filter-out 01_synth,$(STAGES)) place_report,$(eval $(stage)_FILES := flow/fantail_olc/level.tcl))
10_clock_tree_FILES += flow/fantail_olc/trunk.tcl
04_pins_FILES += $(PINS_REFERENCE)

# Spare groups by the spared top's pattern, on the routed database
17_spare_pattern_OUTPUT := $(BUILD_DIR)/spare_points.txt
17_spare_pattern_SCRIPT := flow/spares/pattern.tcl
17_spare_pattern_FILES += flow/spares/common.tcl flow/eco/sites.tcl
17_spare_pattern_RUN = STAGE_INPUT=$(BUILD_DIR)/16_eco.odb SPARE_POINTS=$(BUILD_DIR)/spare_points.txt $(PNR_RUN)

18_spare_insert_SCRIPT := flow/spares/insert.tcl
18_spare_insert_FILES += flow/spares/common.tcl flow/spares/restore.py flow/spares/check_def.tcl flow/eco/sites.tcl
18_spare_insert_RUN = STAGE_INPUT=$(BUILD_DIR)/16_eco.odb SPARE_BASE_BUILD=$(BUILD_DIR) SPARE_POINTS=$(BUILD_DIR)/spare_points.txt \
	SPARE_CHECK_RUN="$(PNR_RUN)" $(PNR_RUN)

place_report_AFTER := 09_detail_place
place_report_OUTPUT := $(BUILD_DIR)/placed.def
place_picture_AFTER := place_report
place_picture_SCRIPT := flow/common/picture.tcl
place_picture_OUTPUT := $(BUILD_DIR)/reports/placed.png
place_picture_RUN = PICTURE_DEF=$(BUILD_DIR)/placed.def PICTURE=$(place_picture_OUTPUT) $(PICTURE_RUN)

# Reports, views and GDS as at release 1.3, from the spared database
final_report_AFTER := 18_spare_insert
final_report_SCRIPT := flow/fantail_olc/final_report.tcl
final_report_OUTPUT := $(BUILD_DIR)/final.def

REPORT_STAGES += final_picture
final_picture_AFTER := final_report
final_picture_SCRIPT := flow/common/picture.tcl
final_picture_OUTPUT := $(BUILD_DIR)/reports/final.png
final_picture_RUN = PICTURE_DEF=$(BUILD_DIR)/final.def PICTURE=$(final_picture_OUTPUT) $(PICTURE_RUN)

abstract_AFTER := 18_spare_insert
abstract_SCRIPT := flow/fantail_olc/abstract.tcl
abstract_OUTPUT := $(BUILD_DIR)/$(TOP).lef

# Timing views, one corner a session, on the final database and the final report's parasitics
VIEW_CORNERS := slow typ fast
VIEW_SPEF_slow := $(BUILD_DIR)/reports/slow.spef
VIEW_SPEF_typ := $(BUILD_DIR)/reports/nominal.spef
VIEW_SPEF_fast := $(BUILD_DIR)/reports/fast.spef
REPORT_STAGES += $(addprefix timing_,$(VIEW_CORNERS))

define timing_view
timing_$(1)_AFTER := final_report
timing_$(1)_OUTPUT := $(BUILD_DIR)/$(TOP)_$(1).lib
timing_$(1)_SCRIPT := flow/fantail_olc_spares/timing_model.tcl
timing_$(1)_RUN = STAGE_INPUT=$(BUILD_DIR)/18_spare_insert.odb CORNERS=$(1) VIEW_SPEF=$(VIEW_SPEF_$(1)) $$(PNR_RUN)
timing_$(1)_VARIABLES = $$(TOP) $$(MACROS) $(1) $(VIEW_SPEF_$(1))
timing_$(1)_FILES := flow/fantail_olc/level.tcl flow/spares/common.tcl
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(corner))))

.PHONY: views
views: abstract $(addprefix timing_,$(VIEW_CORNERS))

# Merged GDS with the low-power partition's layout
PARTITION_GDS ?= $(PARTITION_BUILD)/final.gds
GDS_RUN := klayout -zz -r
gds_AFTER := final_report
gds_OUTPUT := $(BUILD_DIR)/final.gds
gds_SCRIPT := flow/fantail_olc/merge_gds.py
gds_COMMON := $(BLOCK_LEFS) $(wildcard $(PARTITION_GDS))
gds_RUN = MERGE_DEF=$(BUILD_DIR)/final.def MERGE_OUTPUT=$(gds_OUTPUT) \
	MERGE_BLOCK_LEFS="$(BLOCK_LEFS)" MERGE_LEFS="$(TECH_LEF) $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/lef/$(macro).lef) $(BLOCK_LEFS)" \
	MERGE_GDS="$(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/gds/$(macro).gds) $(PARTITION_GDS)" \
	MERGE_LYT=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt MERGE_MAP=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map \
	$(GDS_RUN)

.PHONY: place final
place: place_report place_picture
final: final_report final_picture views gds gate

# Final gate: constraints, macros, supplies, routes, router violations and slack against signoff/pending
REPORT_STAGES += gate
gate_AFTER := final_report
gate_SCRIPT := flow/common/gate.tcl
gate_OUTPUT := $(BUILD_DIR)/reports/gate.txt
gate_FILES := flow/common/gate_items.tcl signoff/pending
gate_RUN = STAGE_INPUT=$(BUILD_DIR)/18_spare_insert.odb GATE_SPEF=$(BUILD_DIR)/reports/%s.spef GATE_PENDING=signoff/pending $(PNR_RUN)

# Synthesis inputs
export RTL_FILES RTL_INCLUDES RTL_PARAMETERS SYNTH_KEEP_MODULES SYNTH_BLACKBOXES SYNTH_DONT_USE SYNTH_EFFORT REGISTER_CELLS TECH_LEF
export SYNTH_LIBS = $(CELL_LIB_SLOW) $(MACRO_LIB_SLOW) $(wildcard $(BLOCK_LIBS_SLOW))
export SYNTH_NETLIST = $(BUILD_DIR)/01_synth.v
export SYNTH_REPORT = $(BUILD_DIR)/reports/synth.txt
export SYNTH_TIE_HIGH = $(TIE_HIGH)
export SYNTH_TIE_LOW = $(TIE_LOW)

# Worst paths by class after the clock tree and its repair (flow/f150/classes.tcl)
REPORT_STAGES += path_classes
path_classes_AFTER := 11_repair
path_classes_SCRIPT := flow/f150/path_classes.tcl
path_classes_OUTPUT := $(BUILD_DIR)/reports/path_classes.txt
path_classes_FILES := flow/f150/classes.tcl

# The same classes on the final database, with extracted parasitics, over every endpoint within 10 ns
REPORT_STAGES += final_classes
final_classes_AFTER := 18_spare_insert
final_classes_SCRIPT := flow/f150/path_classes.tcl
final_classes_OUTPUT := $(BUILD_DIR)/reports/final_classes.txt
final_classes_FILES := flow/f150/classes.tcl
final_classes_RUN = PATH_CLASS_WINDOW=10.0 $(PNR_RUN)
final_classes_VARIABLES = $(TOP) $(MACROS) 10.0
