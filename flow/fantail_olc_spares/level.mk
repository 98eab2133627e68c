# Top spare cells: release 1.1's routed top (ECO 1's final database) with groups of spare cells in
# fill sites, their inputs tied, only the tie nets routed, on the spared partition's views

TOP := fantail_olc
MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SDC ?= constraints/fantail_olc_func.sdc
BASE_BUILD := build/fantail_olc_eco1
BASE_DATABASE := $(BASE_BUILD)/04_repair.odb
PARTITION_BUILD := build/olc_partition_spares

BLOCK_LEFS := $(PARTITION_BUILD)/olc_partition.lef
BLOCK_LIBS_SLOW := $(PARTITION_BUILD)/olc_partition_slow.lib
BLOCK_LIBS_FAST := $(PARTITION_BUILD)/olc_partition_fast.lib
BLOCK_LIBS_TYP := $(PARTITION_BUILD)/olc_partition_typ.lib

# Sources: ECO 1's patched copy of the top's own RTL, with the partition as a black box
DESIGN_JSON := $(ECO1_SOURCE)/designs/fantail_olc.json
RTL_FILES ?= $(addprefix $(ECO1_SOURCE)/,$(filter-out rtl/partition/%,$(shell python3 -c 'import json, os, sys; design = json.load(open(sys.argv[1])); print(" ".join(f for f in map(os.path.expandvars, design["files"]) if not f.startswith(os.environ["PDK_ROOT"])))' designs/fantail_olc.json)) rtl/partition/olc_partition.sv)
RTL_INCLUDES ?=
RTL_PARAMETERS ?=
SYNTH_BLACKBOXES := olc_partition

# Stages
STAGES := 01_pattern 02_insert
REPORT_STAGES :=

01_pattern_OUTPUT := $(BUILD_DIR)/spare_points.txt
01_pattern_SCRIPT := flow/spares/pattern.tcl
01_pattern_FILES = flow/spares/common.tcl flow/eco/sites.tcl flow/fantail_olc/level.tcl $(BASE_DATABASE)
01_pattern_RUN = STAGE_INPUT=$(BASE_DATABASE) SPARE_POINTS=$(BUILD_DIR)/spare_points.txt $(PNR_RUN)

02_insert_SCRIPT := flow/spares/insert.tcl
02_insert_FILES = flow/spares/common.tcl flow/spares/restore.py flow/spares/check_def.tcl flow/eco/sites.tcl flow/fantail_olc/level.tcl $(BASE_DATABASE) $(BASE_BUILD)/scan_chains.txt
02_insert_RUN = STAGE_INPUT=$(BASE_DATABASE) SPARE_BASE_BUILD=$(BASE_BUILD) SPARE_POINTS=$(BUILD_DIR)/spare_points.txt SPARE_CHECK_RUN="$(PNR_RUN)" $(PNR_RUN)

# Reports, views and GDS as at release, from the spared database
REPORT_STAGES += final_report
final_report_AFTER := 02_insert
final_report_SCRIPT := flow/fantail_olc/final_report.tcl
final_report_OUTPUT := $(BUILD_DIR)/final.def
final_report_FILES := flow/fantail_olc/level.tcl

REPORT_STAGES += final_picture
final_picture_AFTER := final_report
final_picture_SCRIPT := flow/common/picture.tcl
final_picture_OUTPUT := $(BUILD_DIR)/reports/final.png
final_picture_RUN = PICTURE_DEF=$(BUILD_DIR)/final.def PICTURE=$(final_picture_OUTPUT) $(PICTURE_RUN)

REPORT_STAGES += abstract
abstract_AFTER := 02_insert
abstract_SCRIPT := flow/fantail_olc/abstract.tcl
abstract_OUTPUT := $(BUILD_DIR)/$(TOP).lef
abstract_FILES := flow/fantail_olc/level.tcl

VIEW_CORNERS := slow typ fast
VIEW_SPEF_slow := $(BUILD_DIR)/reports/slow.spef
VIEW_SPEF_typ := $(BUILD_DIR)/reports/nominal.spef
VIEW_SPEF_fast := $(BUILD_DIR)/reports/fast.spef
REPORT_STAGES += $(addprefix timing_,$(VIEW_CORNERS))

define timing_view
timing_$(1)_AFTER := final_report
timing_$(1)_OUTPUT := $(BUILD_DIR)/$(TOP)_$(1).lib
timing_$(1)_SCRIPT := flow/fantail_olc_spares/timing_model.tcl
timing_$(1)_RUN = STAGE_INPUT=$(BUILD_DIR)/02_insert.odb CORNERS=$(1) VIEW_SPEF=$(VIEW_SPEF_$(1)) $$(PNR_RUN)
timing_$(1)_VARIABLES = $$(TOP) $$(MACROS) $(1) $(VIEW_SPEF_$(1))
timing_$(1)_FILES := flow/fantail_olc/level.tcl flow/spares/common.tcl
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(corner))))

.PHONY: views
views: abstract $(addprefix timing_,$(VIEW_CORNERS))

# Merged GDS with the spared partition's layout
PARTITION_GDS ?= $(PARTITION_BUILD)/final.gds
GDS_RUN := klayout -zz -r
REPORT_STAGES += gds
gds_AFTER := final_report
gds_OUTPUT := $(BUILD_DIR)/final.gds
gds_SCRIPT := flow/fantail_olc/merge_gds.py
gds_COMMON := $(BLOCK_LEFS) $(wildcard $(PARTITION_GDS))
gds_RUN = MERGE_DEF=$(BUILD_DIR)/final.def MERGE_OUTPUT=$(gds_OUTPUT) \
	MERGE_BLOCK_LEFS="$(BLOCK_LEFS)" MERGE_LEFS="$(TECH_LEF) $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/lef/$(macro).lef) $(BLOCK_LEFS)" \
	MERGE_GDS="$(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/gds/$(macro).gds) $(PARTITION_GDS)" \
	MERGE_LYT=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt MERGE_MAP=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map \
	$(GDS_RUN)

REPORT_STAGES += gate
gate_AFTER := final_report
gate_SCRIPT := flow/common/gate.tcl
gate_OUTPUT := $(BUILD_DIR)/reports/gate.txt
gate_FILES := flow/common/gate_items.tcl signoff/pending
gate_RUN = STAGE_INPUT=$(BUILD_DIR)/02_insert.odb GATE_SPEF=$(BUILD_DIR)/reports/%s.spef GATE_PENDING=signoff/pending $(PNR_RUN)

.PHONY: final
final: final_report final_picture views gds gate

export RTL_FILES RTL_INCLUDES RTL_PARAMETERS SYNTH_BLACKBOXES TECH_LEF

# Equivalence of the spared netlist with ECO 1's patched RTL, guided by ECO 1's synthesis
EQUIV_HINTS := $(BASE_BUILD)/01_synth.stages
