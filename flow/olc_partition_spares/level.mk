# Partition spare cells: release 1.1's routed partition (ECO 1's final database) with groups of
# spare cells in fill sites, their inputs tied, only the tie nets routed

TOP := olc_partition
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SDC ?= constraints/olc_partition_func.sdc
BASE_BUILD := build/olc_partition_eco1
BASE_DATABASE := $(BASE_BUILD)/05_final.odb

# Sources: ECO 1's patched copy, whose netlist the spared layout is proved against
DESIGN_JSON := $(ECO1_SOURCE)/designs/olc_partition.json
RTL_FILES ?= $(addprefix $(ECO1_SOURCE)/,$(shell python3 -c 'import json, os, sys; design = json.load(open(sys.argv[1])); print(" ".join(f for f in map(os.path.expandvars, design["files"]) if not f.startswith(os.environ["PDK_ROOT"])))' designs/olc_partition.json))
RTL_INCLUDES ?=
RTL_PARAMETERS ?=

# Stages
STAGES := 01_pattern 02_insert 03_final
REPORT_STAGES :=

# Group places, by query on the released database
01_pattern_OUTPUT := $(BUILD_DIR)/spare_points.txt
01_pattern_SCRIPT := flow/spares/pattern.tcl
01_pattern_FILES = flow/spares/common.tcl flow/eco/sites.tcl $(BASE_DATABASE)
01_pattern_RUN = STAGE_INPUT=$(BASE_DATABASE) SPARE_POINTS=$(BUILD_DIR)/spare_points.txt $(PNR_RUN)

# The groups, their ties and the tie nets' routes
02_insert_SCRIPT := flow/spares/insert.tcl
02_insert_FILES = flow/spares/common.tcl flow/spares/restore.py flow/spares/check_def.tcl flow/eco/sites.tcl $(BASE_DATABASE) $(BASE_BUILD)/scan_chains.txt
02_insert_RUN = STAGE_INPUT=$(BASE_DATABASE) SPARE_BASE_BUILD=$(BASE_BUILD) SPARE_POINTS=$(BUILD_DIR)/spare_points.txt SPARE_CHECK_RUN="$(PNR_RUN)" $(PNR_RUN)

03_final_SCRIPT := flow/common/final.tcl
03_final_FILES := flow/common/clock_report.tcl
03_final_RUN = CORNERS="slow typ fast" $(PNR_RUN)

# Stream-out from the final DEF
REPORT_STAGES += gds
gds_AFTER := 03_final
gds_SCRIPT := flow/common/gds.tcl
gds_OUTPUT := $(BUILD_DIR)/final.gds
gds_RUN = STAGE_INPUT=$(BUILD_DIR)/final.def $(PNR_RUN)

# Final gate, picture, views, as at release
REPORT_STAGES += gate
gate_AFTER := 03_final
gate_SCRIPT := flow/common/gate.tcl
gate_OUTPUT := $(BUILD_DIR)/reports/gate.txt
gate_FILES := flow/common/gate_items.tcl signoff/pending
gate_RUN = GATE_PENDING=signoff/pending $(PNR_RUN)

REPORT_STAGES += final_picture
final_picture_AFTER := 03_final
final_picture_SCRIPT := flow/common/picture.tcl
final_picture_OUTPUT := $(BUILD_DIR)/reports/final.png
final_picture_RUN = PICTURE_DEF=$(BUILD_DIR)/final.def PICTURE=$(final_picture_OUTPUT) $(PICTURE_RUN)

VIEW_CORNERS := slow typ fast
REPORT_STAGES += abstract $(addprefix timing_,$(VIEW_CORNERS))
abstract_AFTER := 03_final
abstract_OUTPUT := $(BUILD_DIR)/$(TOP).lef
abstract_SCRIPT := flow/common/abstract.tcl

define timing_view
timing_$(1)_AFTER := 03_final
timing_$(1)_OUTPUT := $(BUILD_DIR)/$(TOP)_$(1).lib
timing_$(1)_SCRIPT := flow/common/timing_model.tcl
timing_$(1)_RUN = CORNERS=$(1) $$(PNR_RUN)
timing_$(1)_VARIABLES = $$(TOP) $$(MACROS) $(1)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(corner))))

.PHONY: views final
views: abstract $(addprefix timing_,$(VIEW_CORNERS))
final: gds views gate final_picture

export RTL_FILES RTL_INCLUDES RTL_PARAMETERS TECH_LEF

# Equivalence of the spared netlist with ECO 1's patched RTL, guided by ECO 1's synthesis
EQUIV_HINTS := $(BASE_BUILD)/01_synth.stages
