# Top ECO 3: release 1.4's routed top (the low-power top's final database) with revision 4's change
# made in the metal layers alone, on the low-power partition's views, which release 1.5 keeps

TOP := fantail_olc
MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SDC ?= constraints/fantail_olc_func.sdc
BASE_BUILD := build/fantail_olc_lp
BASE_DATABASE := $(BASE_BUILD)/18_spare_insert.odb
PARTITION_BUILD := build/olc_partition_lp

BLOCK_LEFS := $(PARTITION_BUILD)/olc_partition.lef
BLOCK_LIBS_SLOW := $(PARTITION_BUILD)/olc_partition_slow.lib
BLOCK_LIBS_FAST := $(PARTITION_BUILD)/olc_partition_fast.lib
BLOCK_LIBS_TYP := $(PARTITION_BUILD)/olc_partition_typ.lib

# Sources: ECO 3's patched copy (ECO 1's, ECO 2's and the low-power patches, then ECO 3's) of the
# top's own RTL, with the partition as a black box
DESIGN_JSON := $(ECO3_SOURCE)/designs/fantail_olc.json
RTL_FILES ?= $(addprefix $(ECO3_SOURCE)/,$(filter-out rtl/partition/%,$(shell python3 -c 'import json, os, sys; design = json.load(open(sys.argv[1])); print(" ".join(f for f in map(os.path.expandvars, design["files"]) if not f.startswith(os.environ["PDK_ROOT"])))' designs/fantail_olc.json)) rtl/partition/olc_partition.sv)
# Revision 4's new file, which the frozen design description does not list
RTL_FILES += $(ECO3_SOURCE)/rtl/common/olc_ready_sync.sv
RTL_INCLUDES ?=
RTL_PARAMETERS ?=
SYNTH_KEEP_MODULES := olc_sync olc_reset_sync olc_ready_sync
SYNTH_BLACKBOXES := olc_partition

# Stages: revision 4 synthesized, the reference of the proofs and of the plan's list of logic; the
# nets that the change reads, found by their function on the base's netlist; the change in the metal
# layers
STAGES := 01_synth 02_query 03_change

01_synth_SCRIPT := $(SYNTH_SCRIPT)
01_synth_OUTPUT := $(BUILD_DIR)/01_synth.v
01_synth_RUN := $(SYNTH_RUN)
01_synth_COMMON := $(SDC) tools/tools.mk
01_synth_FILES = $(RTL_FILES) $(wildcard $(BLOCK_LIBS_SLOW))
01_synth_VARIABLES := $(TOP) $(MACROS) $(RTL_INCLUDES) $(RTL_PARAMETERS) $(SYNTH_KEEP_MODULES) $(SYNTH_BLACKBOXES) $(SYNTH_DONT_USE) $(SYNTH_EFFORT)
$(STAMP_DIR)/01_synth.hash: eco3-source

# Nets by function on release 1.4's final netlist (flow/eco3/query.py)
02_query_SCRIPT := flow/eco3/query.py
02_query_OUTPUT := $(BUILD_DIR)/eco3_queries.tcl
02_query_COMMON := flow/fantail_olc_eco3/queries.txt $(BASE_BUILD)/final.v $(CELL_LIB_SLOW)
02_query_FILES :=
02_query_RUN = QUERY_NETLIST=$(BASE_BUILD)/final.v QUERY_LIBERTY=$(CELL_LIB_SLOW) QUERY_FILE=flow/fantail_olc_eco3/queries.txt python3
02_query_VARIABLES := $(BASE_BUILD)

# The change on release 1.4's routed top; the spliced layout is checked in a session of its own
03_change_AFTER := 02_query
03_change_SCRIPT := flow/eco3/change.tcl
03_change_FILES = flow/spares/common.tcl flow/spares/restore.py flow/spares/check_def.tcl flow/fantail_olc/level.tcl \
	flow/fantail_olc_spares/settings.tcl flow/fantail_olc_lp/settings.tcl $(BASE_DATABASE) $(BASE_BUILD)/scan_chains.txt $(BASE_BUILD)/final.def
03_change_RUN = STAGE_INPUT=$(BASE_DATABASE) ECO3_BASE_BUILD=$(BASE_BUILD) ECO3_CHECK_RUN="$(PNR_RUN)" ECO3_QUERIES=$(BUILD_DIR)/eco3_queries.tcl $(PNR_RUN)

REPORT_STAGES :=
# Reports, views and GDS as at release, from the changed database
REPORT_STAGES += final_report
final_report_AFTER := 03_change
final_report_SCRIPT := flow/fantail_olc/final_report.tcl
final_report_OUTPUT := $(BUILD_DIR)/final.def
final_report_FILES := flow/fantail_olc/level.tcl

REPORT_STAGES += final_picture
final_picture_AFTER := final_report
final_picture_SCRIPT := flow/common/picture.tcl
final_picture_OUTPUT := $(BUILD_DIR)/reports/final.png
final_picture_RUN = PICTURE_DEF=$(BUILD_DIR)/final.def PICTURE=$(final_picture_OUTPUT) $(PICTURE_RUN)

REPORT_STAGES += abstract
abstract_AFTER := 03_change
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
# ECO 2's view script: it leaves the outputs that drive no load out of the annotation count
timing_$(1)_SCRIPT := flow/fantail_olc_eco2/timing_model.tcl
timing_$(1)_RUN = STAGE_INPUT=$(BUILD_DIR)/03_change.odb CORNERS=$(1) VIEW_SPEF=$(VIEW_SPEF_$(1)) $$(PNR_RUN)
timing_$(1)_VARIABLES = $$(TOP) $$(MACROS) $(1) $(VIEW_SPEF_$(1))
timing_$(1)_FILES := flow/fantail_olc/level.tcl
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(corner))))

.PHONY: views
views: abstract $(addprefix timing_,$(VIEW_CORNERS))

# Merged GDS with the low-power partition's layout, which release 1.5 keeps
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
gate_RUN = STAGE_INPUT=$(BUILD_DIR)/03_change.odb GATE_SPEF=$(BUILD_DIR)/reports/%s.spef GATE_PENDING=signoff/pending $(PNR_RUN)

# The change's new paths, setup at the slow corner and hold at the fast one, a mode a session
define new_paths
REPORT_STAGES += paths_$(1)
paths_$(1)_AFTER := final_report
paths_$(1)_SCRIPT := flow/eco3/paths.tcl
paths_$(1)_OUTPUT := $(BUILD_DIR)/reports/eco3_paths_$(1).tsv
paths_$(1)_FILES = constraints/fantail_olc_$(1).sdc
paths_$(1)_RUN = STAGE_INPUT=$(BUILD_DIR)/03_change.odb ECO3_MODE=$(1) SDC=constraints/fantail_olc_$(1).sdc ECO3_PATHS=$$(paths_$(1)_OUTPUT) $$(PNR_RUN)
endef
$(foreach mode,func shift,$(eval $(call new_paths,$(mode))))

.PHONY: final
final: final_report final_picture views gds gate paths_func paths_shift

# Synthesis inputs
export RTL_FILES RTL_INCLUDES RTL_PARAMETERS SYNTH_KEEP_MODULES SYNTH_BLACKBOXES SYNTH_DONT_USE SYNTH_EFFORT REGISTER_CELLS TECH_LEF
export SYNTH_LIBS = $(CELL_LIB_SLOW) $(MACRO_LIB_SLOW) $(wildcard $(BLOCK_LIBS_SLOW))
export SYNTH_NETLIST = $(BUILD_DIR)/01_synth.v
export SYNTH_REPORT = $(BUILD_DIR)/reports/synth.txt
export SYNTH_TIE_HIGH = $(TIE_HIGH)
export SYNTH_TIE_LOW = $(TIE_LOW)

# Equivalence of the changed netlist with revision 4's RTL, guided by its synthesis
EQUIV_HINTS := $(BUILD_DIR)/01_synth.stages
