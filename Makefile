# Fantail-OLC build
#
# Use: make NAME LEVEL=olc_partition|fantail_olc THREADS=4   (make place, make synth, make times)
# Level: flow/LEVEL/level.mk lists STAGES (NN_NAME) and REPORT_STAGES
# Stage script: flow/LEVEL/NAME.tcl, else flow/LEVEL_FLOW/NAME.tcl (a level that reuses another's flow), else
# flow/common/NAME.tcl
# Checkpoint: build/LEVEL/NN_NAME.odb
# Logs and wall times: build/LEVEL/logs
# Stamp: build/LEVEL/stamps/STAGE.hash, the hash of the stage's inputs and of the stamp before it;
# a stage reruns when that content changes, whatever the files' dates

LEVEL ?= olc_partition
THREADS ?= 4

# A make of one level started from a make of the other inherits that level's exported settings:
# drop them, so that each level sets its own
LEVEL_SETTINGS := TOP MACROS SDC DESIGN_JSON RTL_FILES RTL_INCLUDES RTL_PARAMETERS SYNTH_KEEP_MODULES SYNTH_BLACKBOXES \
	SYNTH_EFFORT SYNTH_LIBS SYNTH_NETLIST SYNTH_REPORT BLOCK_LEFS BLOCK_LIBS_SLOW BLOCK_LIBS_FAST BLOCK_LIBS_TYP HOOK_DIR
$(foreach setting,$(LEVEL_SETTINGS),$(if $(filter environment,$(origin $(setting))),$(eval undefine $(setting))))
.DEFAULT_GOAL := place

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD_DIR := build/$(LEVEL)
STAMP_DIR := $(BUILD_DIR)/stamps
LOG_DIR := $(BUILD_DIR)/logs

# Kit
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LIB_SLOW := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LIB_SLOW = $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
TIE_HIGH := sg13g2_tiehi L_HI
TIE_LOW := sg13g2_tielo L_LO
# Clock gates only as instantiated; scan cells come in with the scan swap
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_sdf* sg13g2_dl* sg13g2_antennanp sg13g2_fill* sg13g2_decap*
REGISTER_CELLS := sg13g2_*df*

# The sign-off command's SDC procedures, which the constraints source
SIGNOFF_SDC_DIR := /opt/signoff

# ECO 1: the frozen sources with the patches of eco/eco1, in a copy that the ECO levels read
ECO1_SOURCE := build/eco1/src
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/bench.patch
# ECO 2: ECO 1's copy with the patches of eco/eco2 on top (revision 3)
ECO2_SOURCE := build/eco2/src
ECO2_PATCHES := $(ECO1_PATCHES) eco/eco2/rtl.patch eco/eco2/bench.patch
# Low power: revision 3's copy with lp/rtl.patch on top, the bench unchanged
LP_SOURCE := build/lp/src
LP_PATCHES := $(ECO2_PATCHES) lp/rtl.patch
# ECO 3: the low-power copy with the patches of eco/eco3 on top (revision 4)
ECO3_SOURCE := build/eco3/src
ECO3_PATCHES := $(LP_PATCHES) eco/eco3/rtl.patch eco/eco3/bench.patch
# 150 MHz grade: ECO 3's copy with the patches of f150 on top (revision 5), and the corrections of
# f150/fix
F150_SOURCE := build/f150/src
F150_PATCHES := $(ECO3_PATCHES) f150/rtl.patch f150/bench.patch f150/fix/rtl.patch f150/fix/bench.patch

include tools/tools.mk
include flow/$(LEVEL)/level.mk

# Hardened blocks that a level's synthesis keeps as instances, and their views for layout
SYNTH_BLACKBOXES ?=
BLOCK_LEFS ?=
BLOCK_LIBS_SLOW ?=
BLOCK_LIBS_FAST ?=
BLOCK_LIBS_TYP ?=
BLOCK_VIEWS = $(BLOCK_LEFS) $(BLOCK_LIBS_SLOW) $(BLOCK_LIBS_FAST) $(BLOCK_LIBS_TYP)
export SYNTH_BLACKBOXES BLOCK_LEFS BLOCK_LIBS_SLOW BLOCK_LIBS_FAST BLOCK_LIBS_TYP

# Stage description, each overridable in level.mk:
#   STAGE_SCRIPT, STAGE_AFTER (stage before), STAGE_OUTPUT, STAGE_RUN,
#   STAGE_COMMON and STAGE_FILES (input files), STAGE_VARIABLES (settings made in make)
stage_name = $(if $(filter 0% 1% 2% 3% 4% 5% 6% 7% 8% 9%,$(1)),$(patsubst $(firstword $(subst _, ,$(1)))_%,%,$(1)),$(1))
default_script = $(firstword $(wildcard flow/$(LEVEL)/$(call stage_name,$(1)).tcl) $(if $(LEVEL_FLOW),$(wildcard flow/$(LEVEL_FLOW)/$(call stage_name,$(1)).tcl)) flow/common/$(call stage_name,$(1)).tcl)
stages_before = $(if $(filter $(1),$(firstword $(2))),,$(firstword $(2)) $(call stages_before,$(1),$(wordlist 2,$(words $(2)),$(2))))

SDC_FILES = $(SDC) $(shell sed -n 's|^source \(constraints/[^ ]*\).*|\1|p' $(SDC))
PNR_COMMON_FILES = flow/common/stage.tcl flow/common/kit.tcl flow/$(LEVEL)/settings.tcl $(SDC_FILES) tools/tools.mk \
	$(wildcard $(BLOCK_VIEWS))

# Constraints of each mode, written on the level's final database for the hand-off; a level names
# its own file of a mode in MODE_SDC_mode
HANDOFF_MODES := func shift
mode_sdc_file = $(or $(MODE_SDC_$(1)),constraints/$(TOP)_$(1).sdc)
mode_sdc_files = $(call mode_sdc_file,$(1)) $(shell sed -n 's|^source \(constraints/[^ ]*\).*|\1|p' $(call mode_sdc_file,$(1)))
define mode_sdc
REPORT_STAGES += sdc_$(1)
sdc_$(1)_AFTER := $(lastword $(STAGES))
sdc_$(1)_SCRIPT := flow/common/mode_sdc.tcl
sdc_$(1)_OUTPUT := $(BUILD_DIR)/$(TOP)_$(1).sdc
sdc_$(1)_FILES = $(call mode_sdc_files,$(1))
sdc_$(1)_RUN = MODE_SDC=$(call mode_sdc_file,$(1)) $$(PNR_RUN)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call mode_sdc,$(mode))))

.PHONY: mode-sdc
mode-sdc: $(addprefix sdc_,$(HANDOFF_MODES))

define stage_defaults
$(1)_SCRIPT ?= $(call default_script,$(1))
$(1)_OUTPUT ?= $(BUILD_DIR)/$(1).odb
$(1)_RUN ?= $$(PNR_RUN)
$(1)_COMMON ?= $$(PNR_COMMON_FILES) $$(wildcard $$(HOOK_DIR)/$(1).tcl)
$(1)_VARIABLES ?= $$(TOP) $$(MACROS)
endef
$(foreach stage,$(STAGES),$(eval $(call stage_defaults,$(stage))))
$(foreach stage,$(STAGES),$(if $(filter undefined,$(origin $(stage)_AFTER)),$(eval $(stage)_AFTER := $(lastword $(call stages_before,$(stage),$(STAGES))))))
$(foreach stage,$(REPORT_STAGES),$(eval $(call stage_defaults,$(stage))))

export LEVEL THREADS BUILD_DIR TOP MACROS SDC SIGNOFF_SDC_DIR HOOK_DIR

# Hash of a stage's inputs, its variables and the stamp of the stage before
stage_hash = { echo '$(strip $($(1)_VARIABLES))'; \
	sha256sum $($(1)_SCRIPT) $($(1)_COMMON) $($(1)_FILES) $(if $($(1)_AFTER),$(STAMP_DIR)/$($(1)_AFTER).hash); } | sha256sum

# Stage run with its log and wall time
run_stage = mkdir -p $(LOG_DIR) $(BUILD_DIR)/reports; \
	echo "[$(LEVEL)] $(1)"; \
	start=$$(date +%s); \
	if ! STAGE=$(1) STAGE_INPUT=$(if $($(1)_AFTER),$($($(1)_AFTER)_OUTPUT)) STAGE_OUTPUT=$($(1)_OUTPUT) \
		$($(1)_RUN) $($(1)_SCRIPT) > $(LOG_DIR)/$(1).log 2>&1; then \
		tail -n 30 $(LOG_DIR)/$(1).log; \
		echo "[$(LEVEL)] $(1) failed, log in $(LOG_DIR)/$(1).log"; \
		exit 1; \
	fi; \
	test -e $($(1)_OUTPUT); \
	echo "$(1) $$(( $$(date +%s) - start ))" > $(LOG_DIR)/$(1).seconds

define stage_rules
$(STAMP_DIR)/$(1).hash: $(if $($(1)_AFTER),$(STAMP_DIR)/$($(1)_AFTER).hash) FORCE
	@mkdir -p $$(@D)
	@$$(call stage_hash,$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$($(1)_OUTPUT): $(STAMP_DIR)/$(1).hash | $(if $($(1)_AFTER),$($($(1)_AFTER)_OUTPUT))
	@$$(call run_stage,$(1))

.PHONY: $(call stage_name,$(1))
$(call stage_name,$(1)): $($(1)_OUTPUT)
endef
$(foreach stage,$(STAGES) $(REPORT_STAGES),$(eval $(call stage_rules,$(stage))))

# The patched copy, made anew when a patch, the script or a frozen source changed
.PHONY: eco1-source
eco1-source:
	@hash=$$( { sha256sum $(ECO1_PATCHES) flow/eco/source.sh; find rtl tb model designs -type f | sort | xargs sha256sum; } | sha256sum); \
	if [ "$$hash" != "$$(cat $(ECO1_SOURCE).hash 2> /dev/null)" ]; then \
		echo "[eco1] source"; \
		flow/eco/source.sh $(ECO1_SOURCE) $(ECO1_PATCHES); \
		echo "$$hash" > $(ECO1_SOURCE).hash; \
	fi

# ECO 2's patched copy, made anew in the same way
.PHONY: eco2-source
eco2-source:
	@hash=$$( { sha256sum $(ECO2_PATCHES) flow/eco/source.sh; find rtl tb model designs -type f | sort | xargs sha256sum; } | sha256sum); \
	if [ "$$hash" != "$$(cat $(ECO2_SOURCE).hash 2> /dev/null)" ]; then \
		echo "[eco2] source"; \
		flow/eco/source.sh $(ECO2_SOURCE) $(ECO2_PATCHES); \
		echo "$$hash" > $(ECO2_SOURCE).hash; \
	fi

# The low-power copy, made anew in the same way
.PHONY: lp-source
lp-source:
	@hash=$$( { sha256sum $(LP_PATCHES) flow/eco/source.sh; find rtl tb model designs -type f | sort | xargs sha256sum; } | sha256sum); \
	if [ "$$hash" != "$$(cat $(LP_SOURCE).hash 2> /dev/null)" ]; then \
		echo "[lp] source"; \
		flow/eco/source.sh $(LP_SOURCE) $(LP_PATCHES); \
		echo "$$hash" > $(LP_SOURCE).hash; \
	fi

.PHONY: eco3-source
eco3-source:
	@hash=$$( { sha256sum $(ECO3_PATCHES) flow/eco/source.sh; find rtl tb model designs -type f | sort | xargs sha256sum; } | sha256sum); \
	if [ "$$hash" != "$$(cat $(ECO3_SOURCE).hash 2> /dev/null)" ]; then \
		echo "[eco3] source"; \
		flow/eco/source.sh $(ECO3_SOURCE) $(ECO3_PATCHES); \
		echo "$$hash" > $(ECO3_SOURCE).hash; \
	fi

# The 150 MHz copy, with the top that the partition's own runs wrap around its netlist
.PHONY: f150-source
f150-source:
	@hash=$$( { sha256sum $(F150_PATCHES) flow/eco/source.sh f150/fix/hardened_top.py; find rtl tb model designs -type f | sort | xargs sha256sum; } | sha256sum); \
	if [ "$$hash" != "$$(cat $(F150_SOURCE).hash 2> /dev/null)" ]; then \
		echo "[f150] source"; \
		flow/eco/source.sh $(F150_SOURCE) $(F150_PATCHES); \
		python3 f150/fix/hardened_top.py $(F150_SOURCE); \
		echo "$$hash" > $(F150_SOURCE).hash; \
	fi

# Run times of the stages built so far
.PHONY: times
times:
	@cat $(LOG_DIR)/*.seconds

.PHONY: clean
clean:
	rm -rf $(BUILD_DIR)

.PHONY: FORCE
FORCE:

# The project's own checks
include checks/checks.mk

# The failing case of ECO 1 on release 1.0's RTL, and the same run on the ECO's
include eco/eco1/case.mk

# The failing case of ECO 2 on release 1.2's RTL, and the same run on the ECO's
include eco/eco2/case.mk
include eco/eco3/case.mk

# The sample reset swept against the end of an APB transfer, on release 1.4's and ECO 3's routed tops
include checks/eco3_window/window.mk

# Clock-gate activity of the low-power RTL on the bench's workload
include lp/gate_activity.mk
include flow/lp/power.mk

# Unit proofs of the low-power RTL against revision 3's
include lp/proofs.mk

# Proofs of revision 5 against revision 4
include f150/proofs.mk

# The own checks on the 150 MHz layouts
include checks/f150.mk
include f150/fix/fix.mk

# Port latencies of revision 5 against revision 4, in RTL simulation
include f150/latency/latency.mk

# Cases A and B of the 150 MHz review and the word order, on the dump queue alone
include f150/queue/queue.mk

# Before-and-after table of release 2.0 against release 1.5
include f150/before_after.mk

# Small copies of both levels' final pictures for runs/, made from the final layouts by save_image
# and reduced with ImageMagick; the committed files are this target's output
.PHONY: run-pictures
run-pictures:
	convert build/olc_partition/reports/final.png -resize 640x -colors 64 runs/partition.png
	convert build/fantail_olc/reports/final.png -resize 720x -colors 64 runs/top.png

# Hand-off package from the final layouts of both levels: GDS, LEF, Liberty a corner, netlists, SPEF a
# corner, SDC a mode, the tap table and supply reports (written by make checks), the integration notes.
# The views and SDC are stages, redone only when their inputs changed; the collection fails on any
# missing file and on a file whose maker is not found. HANDOFF_RUN names the run in the manifest.
# HANDOFF_COMPARE names a second package of the same commit, built in another folder (its folder or
# its MANIFEST.tsv), whose files the repeats column is compared with; HANDOFF_COMPARE_RUN names that
# run where its manifest should not.
HANDOFF_DIR := build/handoff
HANDOFF_RUN ?= make handoff, $(shell date -u '+%Y-%m-%d %H:%M UTC')
HANDOFF_COMPARE ?=
HANDOFF_COMPARE_RUN ?=
handoff_compare = $(if $(HANDOFF_COMPARE),--compare $(HANDOFF_COMPARE) $(if $(HANDOFF_COMPARE_RUN),--compare-run "$(HANDOFF_COMPARE_RUN)"))
.PHONY: handoff handoff-record handoff-stages
handoff:
	$(MAKE) final mode-sdc LEVEL=olc_partition THREADS=$(THREADS)
	$(MAKE) final mode-sdc LEVEL=fantail_olc THREADS=$(THREADS)
	python3 flow/handoff.py $(HANDOFF_DIR) "$(HANDOFF_RUN)" $(handoff_compare)

# The stages of LEVEL, from which flow/handoff.py names each file's maker: the level's design and
# folders, each stage's make target, output and script, and the partition layout that a top level
# merges into its GDS. It builds nothing.
handoff-stages:
	@printf 'level\t%s\t%s\t%s\t%s\n' '$(LEVEL)' '$(TOP)' '$(BUILD_DIR)' '$(LOG_DIR)'
	@$(foreach stage,$(STAGES) $(REPORT_STAGES),printf 'stage\t%s\t%s\t%s\t%s\n' '$(stage)' '$(call stage_name,$(stage))' '$($(stage)_OUTPUT)' '$($(stage)_SCRIPT)';)
	@$(if $(PARTITION_GDS),printf 'merges\t%s\n' '$(PARTITION_GDS)',:)

# The manifest's committed copy
handoff-record:
	cp $(HANDOFF_DIR)/MANIFEST.tsv runs/handoff_manifest.tsv

# Release sign-offs from committed files into an empty build. Every step runs even after a failure,
# with its log in RELEASE_DIR; the target fails if any step or verdict did. The whole sign-offs use
# the release bars, which compare the figures with the committed record, runs/signoff.csv (written by
# signoff run --record in runs of their own). Each ends in the table of the README's figures.
RELEASE_DIR := build/release
release_step = step() { name=$$1; shift; start=$$(date -u '+%H:%M:%S'); \
	if "$$@" > $(RELEASE_DIR)/$$name.log 2>&1; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	echo "$$verdict  $$name ($$start to $$(date -u '+%H:%M:%S') UTC), log in $(RELEASE_DIR)/$$name.log" \
		| tee -a $(RELEASE_DIR)/steps.txt; }
release_start = mkdir -p $(RELEASE_DIR); status=0; $(release_step); \
	echo "$(1) of $$(git rev-parse --short HEAD), from $$(date -u '+%Y-%m-%d %H:%M:%S UTC')" | tee $(RELEASE_DIR)/steps.txt
release_end = echo "$(1) ended $$(date -u '+%Y-%m-%d %H:%M:%S UTC')" | tee -a $(RELEASE_DIR)/steps.txt

# Release 1.5: the low-power partition of release 1.4 and the ECO 3 top, whose own checks take
# revision 4's sources and the top's table of used spares
ECO3_CHECKS = CHECK_DIR=build/checks_eco3 CHECK_PARTITION_BUILD=build/olc_partition_lp \
	CHECK_TOP_BUILD=build/fantail_olc_eco3 CHECK_PARTITION_LAYOUT=build/olc_partition_lp/19_final.odb \
	CHECK_TOP_LAYOUT=build/fantail_olc_eco3/03_change.odb CHECK_DESIGN=$(ECO3_SOURCE)/designs/fantail_olc.json \
	CHECK_SOURCE=$(ECO3_SOURCE) CHECK_PARTITION_START=build/olc_partition_lp/05_scan_swap.odb \
	CHECK_TOP_START=build/fantail_olc_lp/05_scan_swap.odb \
	CHECK_TOP_SPARES_USED=build/fantail_olc_eco3/eco3_spares.tsv
ECO3_FIGURES = FIGURES_PARTITION=olc_partition_lp FIGURES_TOP=fantail_olc_eco3 FIGURES_CHECK_DIR=build/checks_eco3 \
	FIGURES_SPARES=1 FIGURES_LOW_POWER=olc_partition_lp

.PHONY: eco3 eco3-equiv eco3-checks eco3-checks-bad print-eco3-checks run-pictures-eco3 handoff-eco3
# The ECO 3 top on release 1.4's layouts
eco3: lp
	$(MAKE) final mode-sdc LEVEL=fantail_olc_eco3 THREADS=$(THREADS)

eco3-equiv:
	$(MAKE) -s equiv LEVEL=fantail_olc_eco3 THREADS=$(THREADS)

eco3-checks:
	$(MAKE) -k checks check-spare-reach check-reset-crossing $(ECO3_CHECKS) THREADS=$(THREADS)

eco3-checks-bad:
	$(MAKE) -k checks-bad check-spare-reach-bad check-spare-used-bad check-reset-crossing-bad $(ECO3_CHECKS) THREADS=$(THREADS)

print-eco3-checks:
	@echo '$(ECO3_CHECKS)'

# The reset-crossing check on release 1.4's routed top, where it must fail with the five violations
# that revision 4 removes (tests/cases/reset_crossing_1.4/expected.txt)
.PHONY: check-reset-crossing-1.4
check-reset-crossing-1.4:
	$(call expect_failure,reset-crossing-1.4,build/checks_eco3/reset_crossing_1.4/run.log,tests/cases/reset_crossing_1.4/expected.txt,\
		$(MAKE) -s check-reset-crossing CHECK_DIR=build/checks_eco3/reset_crossing_1.4 CHECK_TOP_BUILD=build/fantail_olc_lp \
		CHECK_PARTITION_BUILD=build/olc_partition_lp)

run-pictures-eco3:
	convert build/olc_partition_lp/reports/final.png -resize 640x -colors 64 runs/partition.png
	convert build/fantail_olc_eco3/reports/final.png -resize 720x -colors 64 runs/top.png

# Hand-off from the release 1.5 layouts: the low-power partition and the ECO 3 top, with each level's
# table of spare and tie cells (those that ECO 3 used appear on their new nets)
handoff-eco3:
	$(MAKE) final mode-sdc LEVEL=olc_partition_lp THREADS=$(THREADS)
	$(MAKE) final mode-sdc LEVEL=fantail_olc_eco3 THREADS=$(THREADS)
	python3 flow/handoff.py build/handoff_eco3 "$(HANDOFF_RUN)" --partition-build build/olc_partition_lp \
		--top-build build/fantail_olc_eco3 --check-dir build/checks_eco3 --spares $(handoff_compare)

# Release 2.1, the 150 MHz grade: every layout of releases 1.0 to 1.5 (the 150 MHz levels take their
# pins from release 1.5's and are held to its outline), the 150 MHz partition and top laid out from
# revision 5 with the corrections of f150/fix, their netlists proved equal to the RTL, the unit proofs
# against revision 4, the latency measurement against revision 4, the corrections' tests against
# release 2.0's RTL, the partition's sign-off, the own checks on the 150 MHz layouts with
# their bad inputs, the top's sign-off, both levels' power at 125 MHz for the comparison with release
# 1.5, the hand-off from the 150 MHz layouts
F150_FIGURES = FIGURES_PARTITION=olc_partition_f150 FIGURES_TOP=fantail_olc_f150 FIGURES_CHECK_DIR=build/checks_f150 \
	FIGURES_SPARES=1 FIGURES_LOW_POWER="olc_partition_f150 fantail_olc_f150" FIGURES_DROP_IN="release 1.5" \
	FIGURES_PERIOD=6.666

.PHONY: signoff f150 f150-equiv run-pictures-f150 handoff-f150
signoff:
	@$(call release_start,release 2.1 sign-off); \
	step partition $(MAKE) place final mode-sdc LEVEL=olc_partition THREADS=$(THREADS); \
	step top $(MAKE) place final mode-sdc LEVEL=fantail_olc THREADS=$(THREADS); \
	step eco1-partition $(MAKE) final mode-sdc LEVEL=olc_partition_eco1 THREADS=$(THREADS); \
	step eco1-top $(MAKE) final mode-sdc LEVEL=fantail_olc_eco1 THREADS=$(THREADS); \
	step spares-partition $(MAKE) final mode-sdc LEVEL=olc_partition_spares THREADS=$(THREADS); \
	step spares-top $(MAKE) final mode-sdc LEVEL=fantail_olc_spares THREADS=$(THREADS); \
	step eco2-top $(MAKE) final mode-sdc LEVEL=fantail_olc_eco2 THREADS=$(THREADS); \
	step lp-partition $(MAKE) place final mode-sdc LEVEL=olc_partition_lp THREADS=$(THREADS); \
	step lp-top $(MAKE) place final mode-sdc LEVEL=fantail_olc_lp THREADS=$(THREADS); \
	step eco3-top $(MAKE) final mode-sdc LEVEL=fantail_olc_eco3 THREADS=$(THREADS); \
	step f150-partition $(MAKE) place final mode-sdc path_classes final_classes LEVEL=olc_partition_f150 THREADS=$(THREADS); \
	step f150-top $(MAKE) place final mode-sdc path_classes final_classes LEVEL=fantail_olc_f150 THREADS=$(THREADS); \
	step equiv-olc_partition_f150 $(MAKE) -s equiv LEVEL=olc_partition_f150 THREADS=$(THREADS); \
	step equiv-fantail_olc_f150 $(MAKE) -s equiv LEVEL=fantail_olc_f150 THREADS=$(THREADS); \
	step f150-proofs $(MAKE) f150-proofs; \
	step f150-proofs-bad $(MAKE) f150-proofs-bad; \
	step f150-latency $(MAKE) f150-latency; \
	step f150-fix-tests $(MAKE) f150-fix-tests; \
	step signoff-olc_partition_f150 signoff run signoff/olc_partition_f150.toml --release -j $(THREADS); \
	step checks $(MAKE) -k f150-checks THREADS=$(THREADS); \
	step checks-bad $(MAKE) -k f150-checks-bad THREADS=$(THREADS); \
	step signoff-fantail_olc_f150 signoff run signoff/fantail_olc_f150.toml --release -j $(THREADS); \
	step f150-power-125 $(MAKE) f150-power-125; \
	step handoff $(MAKE) handoff-f150 THREADS=$(THREADS) HANDOFF_RUN="make signoff of $$(git rev-parse --short HEAD)"; \
	step handoff-bad $(MAKE) handoff-manifest-bad HANDOFF_MANIFEST_BAD_PARTITION=build/olc_partition_f150 \
		HANDOFF_MANIFEST_BAD_BUILDS="--top-build build/fantail_olc_f150 --check-dir build/checks_f150 --spares"; \
	step pictures $(MAKE) run-pictures-f150; \
	$(call release_end,release 2.1 sign-off); \
	$(F150_FIGURES) python3 flow/figures.py $(RELEASE_DIR) | tee $(RELEASE_DIR)/figures.txt || status=1; \
	exit $$status

# The 150 MHz levels on the layouts of releases 1.0 to 1.5 (make eco3 first builds those)
f150: eco3
	$(MAKE) place final mode-sdc path_classes final_classes LEVEL=olc_partition_f150 THREADS=$(THREADS)
	$(MAKE) place final mode-sdc path_classes final_classes LEVEL=fantail_olc_f150 THREADS=$(THREADS)

f150-equiv:
	$(MAKE) -s equiv LEVEL=olc_partition_f150 THREADS=$(THREADS)
	$(MAKE) -s equiv LEVEL=fantail_olc_f150 THREADS=$(THREADS)

run-pictures-f150:
	convert build/olc_partition_f150/reports/final.png -resize 640x -colors 64 runs/partition.png
	convert build/fantail_olc_f150/reports/final.png -resize 720x -colors 64 runs/top.png

# Workload power of the 150 MHz layouts at 125 MHz, for the comparison with release 1.5: the sign-off's
# power check alone, on copies of revision 5's design descriptions and functional constraints with
# smp_clk at 8.0 ns (uncertainty 0.24 ns, bounds of one period), into folders of their own
F150_AT125 := build/f150/at125
.PHONY: f150-power-125
f150-power-125: f150-source
	rm -rf $(F150_AT125)
	mkdir -p $(F150_AT125)/designs
	for name in olc_partition fantail_olc; do \
		sed -e 's/"period_ns": 6.666/"period_ns": 8.0/; s/"target_ns": 6.666/"target_ns": 8.0/' \
			$(F150_SOURCE)/designs/$$name.json > $(F150_AT125)/designs/$$name.json; \
		sed -e 's/-period 6.666/-period 8.0/; s/-setup 0.2 /-setup 0.24 /; s/set_max_delay 6.666/set_max_delay 8.0/' \
			constraints/$${name}_f150_func.sdc > $(F150_AT125)/$${name}_func.sdc; \
		grep -q '"period_ns": 8.0' $(F150_AT125)/designs/$$name.json; \
		grep -q -- '-period 8.0' $(F150_AT125)/$${name}_func.sdc; \
		! grep -q '6\.666' $(F150_AT125)/$${name}_func.sdc; \
	done
	signoff run signoff/olc_partition_f150.toml --only power -D designs=$(F150_AT125)/designs \
		-D func_sdc=$(F150_AT125)/olc_partition_func.sdc --out build/signoff-at125/olc_partition_f150
	signoff run signoff/fantail_olc_f150.toml --only power -D designs=$(F150_AT125)/designs \
		-D func_sdc=$(F150_AT125)/fantail_olc_func.sdc --out build/signoff-at125/fantail_olc_f150

# Hand-off from the 150 MHz layouts, with each level's table of spare and tie cells
handoff-f150:
	$(MAKE) final mode-sdc LEVEL=olc_partition_f150 THREADS=$(THREADS)
	$(MAKE) final mode-sdc LEVEL=fantail_olc_f150 THREADS=$(THREADS)
	python3 flow/handoff.py build/handoff_f150 "$(HANDOFF_RUN)" --partition-build build/olc_partition_f150 \
		--top-build build/fantail_olc_f150 --check-dir build/checks_f150 --spares $(handoff_compare)

# Release 1.5: release 1.4 as below (every earlier layout, as the frozen checks' starts), then ECO 3
# in metal on release 1.4's routed top, its failing case, the timed reset window on release 1.4's and
# ECO 3's tops, the reset-crossing check on both, the low-power partition's and ECO 3 top's netlists
# proved equal to their RTL, the partition's sign-off (release 1.5's partition is release 1.4's), the
# own checks, spare reach over the spares left and the used-spares table on the release 1.5 layouts
# with their bad inputs, the ECO 3 top's sign-off, the hand-off from the release 1.5 layouts
.PHONY: signoff-1.5
signoff-1.5:
	@$(call release_start,release 1.5 sign-off); \
	step partition $(MAKE) place final mode-sdc LEVEL=olc_partition THREADS=$(THREADS); \
	step top $(MAKE) place final mode-sdc LEVEL=fantail_olc THREADS=$(THREADS); \
	step eco1-partition $(MAKE) final mode-sdc LEVEL=olc_partition_eco1 THREADS=$(THREADS); \
	step eco1-top $(MAKE) final mode-sdc LEVEL=fantail_olc_eco1 THREADS=$(THREADS); \
	step spares-partition $(MAKE) final mode-sdc LEVEL=olc_partition_spares THREADS=$(THREADS); \
	step spares-top $(MAKE) final mode-sdc LEVEL=fantail_olc_spares THREADS=$(THREADS); \
	step eco2-top $(MAKE) final mode-sdc LEVEL=fantail_olc_eco2 THREADS=$(THREADS); \
	step lp-partition $(MAKE) place final mode-sdc LEVEL=olc_partition_lp THREADS=$(THREADS); \
	step lp-top $(MAKE) place final mode-sdc LEVEL=fantail_olc_lp THREADS=$(THREADS); \
	step eco3-top $(MAKE) final mode-sdc LEVEL=fantail_olc_eco3 THREADS=$(THREADS); \
	step eco3-case $(MAKE) eco3-case THREADS=$(THREADS); \
	step eco3-case-bad $(MAKE) eco3-case-bad THREADS=$(THREADS); \
	step eco3-window-1.4 $(MAKE) eco3-window-bad THREADS=$(THREADS); \
	step eco3-window $(MAKE) eco3-window ECO3_WINDOW_LAYOUT=eco3 THREADS=$(THREADS); \
	step reset-crossing-1.4 $(MAKE) check-reset-crossing-1.4 THREADS=$(THREADS); \
	step lp-gate-activity $(MAKE) lp-gate-activity THREADS=$(THREADS); \
	step lp-gate-activity-bad $(MAKE) lp-gate-activity-bad THREADS=$(THREADS); \
	step equiv-olc_partition_lp $(MAKE) -s equiv LEVEL=olc_partition_lp THREADS=$(THREADS); \
	step equiv-fantail_olc_eco3 $(MAKE) -s equiv LEVEL=fantail_olc_eco3 THREADS=$(THREADS); \
	step signoff-olc_partition_lp signoff run signoff/olc_partition_lp.toml --release -j $(THREADS); \
	step checks $(MAKE) -k checks $(ECO3_CHECKS) THREADS=$(THREADS); \
	step checks-bad $(MAKE) -k checks-bad $(ECO3_CHECKS) THREADS=$(THREADS); \
	step spare-reach $(MAKE) check-spare-reach $(ECO3_CHECKS) THREADS=$(THREADS); \
	step spare-reach-bad $(MAKE) check-spare-reach-bad $(ECO3_CHECKS) THREADS=$(THREADS); \
	step spare-used-bad $(MAKE) check-spare-used-bad $(ECO3_CHECKS) THREADS=$(THREADS); \
	step reset-crossing $(MAKE) check-reset-crossing $(ECO3_CHECKS) THREADS=$(THREADS); \
	step reset-crossing-bad $(MAKE) check-reset-crossing-bad $(ECO3_CHECKS) THREADS=$(THREADS); \
	step signoff-fantail_olc_eco3 signoff run signoff/fantail_olc_eco3.toml --release -j $(THREADS); \
	step handoff $(MAKE) handoff-eco3 THREADS=$(THREADS) HANDOFF_RUN="make signoff of $$(git rev-parse --short HEAD)"; \
	step handoff-bad $(MAKE) handoff-manifest-bad HANDOFF_MANIFEST_BAD_PARTITION=build/olc_partition_lp \
		HANDOFF_MANIFEST_BAD_BUILDS="--top-build build/fantail_olc_eco3 --check-dir build/checks_eco3 --spares"; \
	step pictures $(MAKE) run-pictures-eco3; \
	$(call release_end,release 1.5 sign-off); \
	$(ECO3_FIGURES) python3 flow/figures.py $(RELEASE_DIR) | tee $(RELEASE_DIR)/figures.txt || status=1; \
	exit $$status

# Release 1.4: the low-power levels, whose own checks take the low-power copy
LP_CHECKS = CHECK_DIR=build/checks_lp CHECK_PARTITION_BUILD=build/olc_partition_lp \
	CHECK_TOP_BUILD=build/fantail_olc_lp CHECK_PARTITION_LAYOUT=build/olc_partition_lp/19_final.odb \
	CHECK_TOP_LAYOUT=build/fantail_olc_lp/18_spare_insert.odb CHECK_DESIGN=$(LP_SOURCE)/designs/fantail_olc.json \
	CHECK_SOURCE=$(LP_SOURCE) CHECK_PARTITION_START=build/olc_partition_lp/05_scan_swap.odb \
	CHECK_TOP_START=build/fantail_olc_lp/05_scan_swap.odb
LP_FIGURES = FIGURES_PARTITION=olc_partition_lp FIGURES_TOP=fantail_olc_lp FIGURES_CHECK_DIR=build/checks_lp \
	FIGURES_SPARES=1 FIGURES_LOW_POWER=1

.PHONY: lp lp-equiv lp-checks lp-checks-bad print-lp-checks lp-breakdown run-pictures-lp handoff-lp
# The low-power levels, the partition first; release 1.3's layouts are the frozen checks' starts
lp: eco2
	$(MAKE) place final mode-sdc LEVEL=olc_partition_lp THREADS=$(THREADS)
	$(MAKE) place final mode-sdc LEVEL=fantail_olc_lp THREADS=$(THREADS)

lp-equiv:
	$(MAKE) -s equiv LEVEL=olc_partition_lp THREADS=$(THREADS)
	$(MAKE) -s equiv LEVEL=fantail_olc_lp THREADS=$(THREADS)

lp-checks:
	$(MAKE) -k checks check-spare-reach $(LP_CHECKS) THREADS=$(THREADS)

lp-checks-bad:
	$(MAKE) -k checks-bad check-spare-reach-bad $(LP_CHECKS) THREADS=$(THREADS)

print-lp-checks:
	@echo '$(LP_CHECKS)'

# Power by group and unit of both low-power levels, under their sign-off runs' activity
lp-breakdown:
	$(MAKE) power-breakdown LEVEL=olc_partition_lp BREAKDOWN_LEVEL=olc_partition_lp BREAKDOWN_CONFIG=olc_partition_lp THREADS=$(THREADS)
	$(MAKE) power-breakdown LEVEL=fantail_olc_lp BREAKDOWN_LEVEL=fantail_olc_lp BREAKDOWN_CONFIG=fantail_olc_lp THREADS=$(THREADS)

run-pictures-lp:
	convert build/olc_partition_lp/reports/final.png -resize 640x -colors 64 runs/partition.png
	convert build/fantail_olc_lp/reports/final.png -resize 720x -colors 64 runs/top.png

# Hand-off from the release 1.4 layouts, with each level's table of spare and tie cells
handoff-lp:
	$(MAKE) final mode-sdc LEVEL=olc_partition_lp THREADS=$(THREADS)
	$(MAKE) final mode-sdc LEVEL=fantail_olc_lp THREADS=$(THREADS)
	python3 flow/handoff.py build/handoff_lp "$(HANDOFF_RUN)" --partition-build build/olc_partition_lp \
		--top-build build/fantail_olc_lp --check-dir build/checks_lp --spares $(handoff_compare)

# Release 1.4: release 1.3's layouts (the frozen checks' starts), the low-power levels, the gate
# activity and unit proofs with their bad inputs, both low-power netlists proved equal to the
# low-power RTL, the partition's sign-off, the own checks and spare reach with their bad inputs, the
# top's sign-off, the power breakdown of both levels, the hand-off from the release 1.4 layouts
.PHONY: signoff-1.4
signoff-1.4:
	@$(call release_start,release 1.4 sign-off); \
	step partition $(MAKE) place final mode-sdc LEVEL=olc_partition THREADS=$(THREADS); \
	step top $(MAKE) place final mode-sdc LEVEL=fantail_olc THREADS=$(THREADS); \
	step eco1-partition $(MAKE) final mode-sdc LEVEL=olc_partition_eco1 THREADS=$(THREADS); \
	step eco1-top $(MAKE) final mode-sdc LEVEL=fantail_olc_eco1 THREADS=$(THREADS); \
	step spares-partition $(MAKE) final mode-sdc LEVEL=olc_partition_spares THREADS=$(THREADS); \
	step spares-top $(MAKE) final mode-sdc LEVEL=fantail_olc_spares THREADS=$(THREADS); \
	step eco2-top $(MAKE) final mode-sdc LEVEL=fantail_olc_eco2 THREADS=$(THREADS); \
	step lp-partition $(MAKE) place final mode-sdc LEVEL=olc_partition_lp THREADS=$(THREADS); \
	step lp-top $(MAKE) place final mode-sdc LEVEL=fantail_olc_lp THREADS=$(THREADS); \
	step lp-gate-activity $(MAKE) lp-gate-activity THREADS=$(THREADS); \
	step lp-gate-activity-bad $(MAKE) lp-gate-activity-bad THREADS=$(THREADS); \
	step lp-proofs $(MAKE) lp-proofs THREADS=$(THREADS); \
	step lp-proofs-bad $(MAKE) lp-proofs-bad THREADS=$(THREADS); \
	step equiv-olc_partition_lp $(MAKE) -s equiv LEVEL=olc_partition_lp THREADS=$(THREADS); \
	step equiv-fantail_olc_lp $(MAKE) -s equiv LEVEL=fantail_olc_lp THREADS=$(THREADS); \
	step signoff-olc_partition_lp signoff run signoff/olc_partition_lp.toml --release -j $(THREADS); \
	step checks $(MAKE) -k checks $(LP_CHECKS) THREADS=$(THREADS); \
	step checks-bad $(MAKE) -k checks-bad $(LP_CHECKS) THREADS=$(THREADS); \
	step spare-reach $(MAKE) check-spare-reach $(LP_CHECKS) THREADS=$(THREADS); \
	step spare-reach-bad $(MAKE) check-spare-reach-bad $(LP_CHECKS) THREADS=$(THREADS); \
	step signoff-fantail_olc_lp signoff run signoff/fantail_olc_lp.toml --release -j $(THREADS); \
	step breakdown $(MAKE) lp-breakdown THREADS=$(THREADS); \
	step handoff $(MAKE) handoff-lp THREADS=$(THREADS) HANDOFF_RUN="make signoff of $$(git rev-parse --short HEAD)"; \
	step handoff-bad $(MAKE) handoff-manifest-bad HANDOFF_MANIFEST_BAD_PARTITION=build/olc_partition_lp \
		HANDOFF_MANIFEST_BAD_BUILDS="--top-build build/fantail_olc_lp --check-dir build/checks_lp --spares"; \
	step pictures $(MAKE) run-pictures-lp; \
	$(call release_end,release 1.4 sign-off); \
	$(LP_FIGURES) python3 flow/figures.py $(RELEASE_DIR) | tee $(RELEASE_DIR)/figures.txt || status=1; \
	exit $$status

# Release 1.3: the spared partition of release 1.2 and the ECO 2 top, whose own checks take revision
# 3's sources and the top's table of used spares
ECO2_CHECKS = CHECK_DIR=build/checks_eco2 CHECK_PARTITION_BUILD=build/olc_partition_spares \
	CHECK_TOP_BUILD=build/fantail_olc_eco2 CHECK_PARTITION_LAYOUT=build/olc_partition_spares/03_final.odb \
	CHECK_TOP_LAYOUT=build/fantail_olc_eco2/03_change.odb CHECK_DESIGN=$(ECO2_SOURCE)/designs/fantail_olc.json \
	CHECK_SOURCE=$(ECO2_SOURCE) CHECK_TOP_SPARES_USED=build/fantail_olc_eco2/eco2_spares.tsv
ECO2_FIGURES = FIGURES_PARTITION=olc_partition_spares FIGURES_TOP=fantail_olc_eco2 FIGURES_CHECK_DIR=build/checks_eco2 \
	FIGURES_SPARES=1

.PHONY: eco2 eco2-equiv eco2-checks eco2-checks-bad print-eco2-checks
# The ECO 2 top on release 1.2's layouts
eco2: spares
	$(MAKE) final mode-sdc LEVEL=fantail_olc_eco2 THREADS=$(THREADS)

eco2-equiv:
	$(MAKE) -s equiv LEVEL=fantail_olc_eco2 THREADS=$(THREADS)

eco2-checks:
	$(MAKE) -k checks check-spare-reach $(ECO2_CHECKS) THREADS=$(THREADS)

eco2-checks-bad:
	$(MAKE) -k checks-bad check-spare-reach-bad check-spare-used-bad $(ECO2_CHECKS) THREADS=$(THREADS)

print-eco2-checks:
	@echo '$(ECO2_CHECKS)'

# Release 1.3: release 1.2 as above (release 1.0's layouts, ECO 1, the spares), then ECO 2 on the
# spared top's spare cells and its failing case, the spared partition's and ECO 2 top's netlists
# proved equal to their RTL, the partition's sign-off (release 1.3's partition is release 1.2's), the
# own checks, spare reach over the spares left and the used-spares table on the release 1.3 layouts
# with their bad inputs, the ECO 2 top's sign-off, the hand-off from the release 1.3 layouts
.PHONY: signoff-1.3 run-pictures-eco2
signoff-1.3:
	@$(call release_start,release 1.3 sign-off); \
	step partition $(MAKE) place final mode-sdc LEVEL=olc_partition THREADS=$(THREADS); \
	step top $(MAKE) place final mode-sdc LEVEL=fantail_olc THREADS=$(THREADS); \
	step eco1-partition $(MAKE) final mode-sdc LEVEL=olc_partition_eco1 THREADS=$(THREADS); \
	step eco1-top $(MAKE) final mode-sdc LEVEL=fantail_olc_eco1 THREADS=$(THREADS); \
	step eco1-case $(MAKE) eco1-case THREADS=$(THREADS); \
	step spares-partition $(MAKE) final mode-sdc LEVEL=olc_partition_spares THREADS=$(THREADS); \
	step spares-top $(MAKE) final mode-sdc LEVEL=fantail_olc_spares THREADS=$(THREADS); \
	step eco2-top $(MAKE) final mode-sdc LEVEL=fantail_olc_eco2 THREADS=$(THREADS); \
	step eco2-case $(MAKE) eco2-case THREADS=$(THREADS); \
	step eco2-wrap $(MAKE) eco2-wrap THREADS=$(THREADS); \
	step eco2-wrap-bad $(MAKE) eco2-wrap-bad THREADS=$(THREADS); \
	step equiv-olc_partition_spares $(MAKE) -s equiv LEVEL=olc_partition_spares THREADS=$(THREADS); \
	step equiv-fantail_olc_eco2 $(MAKE) -s equiv LEVEL=fantail_olc_eco2 THREADS=$(THREADS); \
	step signoff-olc_partition_spares signoff run signoff/olc_partition_spares.toml --release -j $(THREADS); \
	step checks $(MAKE) -k checks $(ECO2_CHECKS) THREADS=$(THREADS); \
	step checks-bad $(MAKE) -k checks-bad $(ECO2_CHECKS) THREADS=$(THREADS); \
	step spare-reach $(MAKE) check-spare-reach $(ECO2_CHECKS) THREADS=$(THREADS); \
	step spare-reach-bad $(MAKE) check-spare-reach-bad $(ECO2_CHECKS) THREADS=$(THREADS); \
	step spare-used-bad $(MAKE) check-spare-used-bad $(ECO2_CHECKS) THREADS=$(THREADS); \
	step signoff-fantail_olc_eco2 signoff run signoff/fantail_olc_eco2.toml --release -j $(THREADS); \
	step handoff $(MAKE) handoff-eco2 THREADS=$(THREADS) HANDOFF_RUN="make signoff-1.3 of $$(git rev-parse --short HEAD)"; \
	step handoff-bad $(MAKE) handoff-manifest-bad; \
	step pictures $(MAKE) run-pictures-eco2; \
	$(call release_end,release 1.3 sign-off); \
	$(ECO2_FIGURES) python3 flow/figures.py $(RELEASE_DIR) | tee $(RELEASE_DIR)/figures.txt || status=1; \
	exit $$status

run-pictures-eco2:
	convert build/olc_partition_spares/reports/final.png -resize 640x -colors 64 runs/partition.png
	convert build/fantail_olc_eco2/reports/final.png -resize 720x -colors 64 runs/top.png

# Hand-off from the release 1.3 layouts: the spared partition and the ECO 2 top, with each level's
# table of spare and tie cells (those that ECO 2 used appear on their new nets)
.PHONY: handoff-eco2
handoff-eco2:
	$(MAKE) final mode-sdc LEVEL=olc_partition_spares THREADS=$(THREADS)
	$(MAKE) final mode-sdc LEVEL=fantail_olc_eco2 THREADS=$(THREADS)
	python3 flow/handoff.py build/handoff_eco2 "$(HANDOFF_RUN)" --partition-build build/olc_partition_spares \
		--top-build build/fantail_olc_eco2 --check-dir build/checks_eco2 --spares $(handoff_compare)

# Before-and-after table of release 1.3 against release 1.2, from the build folders of a make
# signoff-1.2 run (BEFORE_BUILD) and a make signoff run (AFTER_BUILD)
.PHONY: before-after-eco2
before-after-eco2:
	@test -n "$(BEFORE_BUILD)" -a -n "$(AFTER_BUILD)" || { echo "before-after-eco2: set BEFORE_BUILD and AFTER_BUILD"; exit 1; }
	python3 flow/eco2/before_after.py $(BEFORE_BUILD) fantail_olc_spares $(AFTER_BUILD) fantail_olc_eco2

# Before-and-after table of release 1.4 against release 1.3, from the build folders of a make
# signoff-1.3 run (BEFORE_BUILD) and a make signoff run (AFTER_BUILD). Release 1.3's run makes no power
# breakdown, so BEFORE_PARTITION_POWER and BEFORE_TOP_POWER name the folders of make power-breakdown on
# its levels. The other inputs can be named apart too (BEFORE_CHECKS_LOG, AFTER_CHECK_DIR and so on).
.PHONY: before-after-lp
before-after-lp:
	@test -n "$(BEFORE_BUILD)" -a -n "$(AFTER_BUILD)" || { echo "before-after-lp: set BEFORE_BUILD and AFTER_BUILD"; exit 1; }
	@python3 flow/lp/before_after.py $(BEFORE_BUILD) olc_partition_spares fantail_olc_eco2 \
		$(AFTER_BUILD) olc_partition_lp fantail_olc_lp \
		$(if $(BEFORE_CHECKS_LOG),--before-checks-log $(BEFORE_CHECKS_LOG)) \
		$(if $(BEFORE_CHECK_DIR),--before-check-dir $(BEFORE_CHECK_DIR)) \
		$(if $(BEFORE_PARTITION_POWER),--before-partition-power $(BEFORE_PARTITION_POWER)) \
		$(if $(BEFORE_TOP_POWER),--before-top-power $(BEFORE_TOP_POWER)) \
		$(if $(AFTER_CHECKS_LOG),--after-checks-log $(AFTER_CHECKS_LOG)) \
		$(if $(AFTER_CHECK_DIR),--after-check-dir $(AFTER_CHECK_DIR)) \
		$(if $(AFTER_PARTITION_POWER),--after-partition-power $(AFTER_PARTITION_POWER)) \
		$(if $(AFTER_TOP_POWER),--after-top-power $(AFTER_TOP_POWER))

# Before-and-after table of release 1.5 against release 1.4, from the build folders of a make
# signoff-1.4 run (BEFORE_BUILD) and a make signoff run (AFTER_BUILD). Each input can be named apart
# (AFTER_REPORT, AFTER_CHECKS_LOG, AFTER_CHECK_DIR, AFTER_REACH_LOG and so on). BEFORE_PATHS_FUNC and
# BEFORE_PATHS_SHIFT add ECO 3's paths measured on release 1.4's top.
.PHONY: before-after-eco3
before-after-eco3:
	@test -n "$(BEFORE_BUILD)" -a -n "$(AFTER_BUILD)" || { echo "before-after-eco3: set BEFORE_BUILD and AFTER_BUILD"; exit 1; }
	@python3 flow/eco3/before_after.py $(BEFORE_BUILD) olc_partition_lp fantail_olc_lp \
		$(AFTER_BUILD) olc_partition_lp fantail_olc_eco3 \
		$(if $(BEFORE_REPORT),--before-report $(BEFORE_REPORT)) \
		$(if $(BEFORE_CHECKS_LOG),--before-checks-log $(BEFORE_CHECKS_LOG)) \
		$(if $(BEFORE_CHECK_DIR),--before-check-dir $(BEFORE_CHECK_DIR)) \
		$(if $(BEFORE_REACH_LOG),--before-reach-log $(BEFORE_REACH_LOG)) \
		$(if $(BEFORE_PATHS_FUNC),--before-paths-func $(BEFORE_PATHS_FUNC)) \
		$(if $(BEFORE_PATHS_SHIFT),--before-paths-shift $(BEFORE_PATHS_SHIFT)) \
		$(if $(AFTER_REPORT),--after-report $(AFTER_REPORT)) \
		$(if $(AFTER_CHECKS_LOG),--after-checks-log $(AFTER_CHECKS_LOG)) \
		$(if $(AFTER_CHECK_DIR),--after-check-dir $(AFTER_CHECK_DIR)) \
		$(if $(AFTER_REACH_LOG),--after-reach-log $(AFTER_REACH_LOG)) \
		$(if $(AFTER_SPARES),--after-spares $(AFTER_SPARES)) \
		$(if $(AFTER_PATHS_DIR),--after-paths-dir $(AFTER_PATHS_DIR)) \
		$(if $(ALLOW_OLDER_LOGS),--allow-older-logs)

# Release 1.2: release 1.1 as above, then spare cells in both levels' routed layouts (partition first,
# the top on the spared partition's views), the spared netlists proved equal to ECO 1's RTL, the
# spared partition's sign-off, the own checks and spare reach on the spared layouts with their bad
# inputs, the spared top's sign-off, the hand-off from the spared layouts
SPARES_CHECKS = CHECK_DIR=build/checks_spares CHECK_PARTITION_BUILD=build/olc_partition_spares \
	CHECK_TOP_BUILD=build/fantail_olc_spares CHECK_PARTITION_LAYOUT=build/olc_partition_spares/03_final.odb \
	CHECK_TOP_LAYOUT=build/fantail_olc_spares/02_insert.odb CHECK_DESIGN=$(ECO1_SOURCE)/designs/fantail_olc.json \
	CHECK_SOURCE=$(ECO1_SOURCE)
SPARES_FIGURES = FIGURES_PARTITION=olc_partition_spares FIGURES_TOP=fantail_olc_spares FIGURES_CHECK_DIR=build/checks_spares \
	FIGURES_SPARES=1

.PHONY: signoff-1.2 spares spares-equiv spares-checks spares-checks-bad run-pictures-spares
signoff-1.2:
	@$(call release_start,release 1.2 sign-off); \
	step partition $(MAKE) place final mode-sdc LEVEL=olc_partition THREADS=$(THREADS); \
	step top $(MAKE) place final mode-sdc LEVEL=fantail_olc THREADS=$(THREADS); \
	step eco1-partition $(MAKE) final mode-sdc LEVEL=olc_partition_eco1 THREADS=$(THREADS); \
	step eco1-top $(MAKE) final mode-sdc LEVEL=fantail_olc_eco1 THREADS=$(THREADS); \
	step eco1-case $(MAKE) eco1-case THREADS=$(THREADS); \
	step spares-partition $(MAKE) final mode-sdc LEVEL=olc_partition_spares THREADS=$(THREADS); \
	step spares-top $(MAKE) final mode-sdc LEVEL=fantail_olc_spares THREADS=$(THREADS); \
	step equiv-olc_partition_spares $(MAKE) -s equiv LEVEL=olc_partition_spares THREADS=$(THREADS); \
	step equiv-fantail_olc_spares $(MAKE) -s equiv LEVEL=fantail_olc_spares THREADS=$(THREADS); \
	step signoff-olc_partition_spares signoff run signoff/olc_partition_spares.toml --release -j $(THREADS); \
	step checks $(MAKE) -k checks $(SPARES_CHECKS) THREADS=$(THREADS); \
	step checks-bad $(MAKE) -k checks-bad $(SPARES_CHECKS) THREADS=$(THREADS); \
	step spare-reach $(MAKE) check-spare-reach $(SPARES_CHECKS) THREADS=$(THREADS); \
	step spare-reach-bad $(MAKE) check-spare-reach-bad $(SPARES_CHECKS) THREADS=$(THREADS); \
	step signoff-fantail_olc_spares signoff run signoff/fantail_olc_spares.toml --release -j $(THREADS); \
	step handoff $(MAKE) handoff-spares THREADS=$(THREADS) HANDOFF_RUN="make signoff-1.2 of $$(git rev-parse --short HEAD)"; \
	step handoff-bad $(MAKE) handoff-spares-bad; \
	step pictures $(MAKE) run-pictures-spares; \
	$(call release_end,release 1.2 sign-off); \
	$(SPARES_FIGURES) python3 flow/figures.py $(RELEASE_DIR) | tee $(RELEASE_DIR)/figures.txt || status=1; \
	exit $$status

# Both spared levels on release 1.1's layouts
spares: eco1
	$(MAKE) final mode-sdc LEVEL=olc_partition_spares THREADS=$(THREADS)
	$(MAKE) final mode-sdc LEVEL=fantail_olc_spares THREADS=$(THREADS)

spares-equiv:
	$(MAKE) -s equiv LEVEL=olc_partition_spares THREADS=$(THREADS)
	$(MAKE) -s equiv LEVEL=fantail_olc_spares THREADS=$(THREADS)

spares-checks:
	$(MAKE) -k checks check-spare-reach $(SPARES_CHECKS) THREADS=$(THREADS)

spares-checks-bad:
	$(MAKE) -k checks-bad check-spare-reach-bad $(SPARES_CHECKS) THREADS=$(THREADS)

# The spared layouts' check settings, for scripts that call the checks themselves
.PHONY: print-spares-checks
print-spares-checks:
	@echo '$(SPARES_CHECKS)'

run-pictures-spares:
	convert build/olc_partition_spares/reports/final.png -resize 640x -colors 64 runs/partition.png
	convert build/fantail_olc_spares/reports/final.png -resize 720x -colors 64 runs/top.png

# Release 1.1: release 1.0's layouts from the frozen files, ECO 1 on them at both levels, the failing
# case of release 1.0, the ECO partition's sign-off (whose report the top's configuration names,
# its supply runs too), the own checks on the ECO layouts and their bad inputs, the ECO top's
# sign-off, the hand-off from the ECO layouts
ECO1_CHECKS = CHECK_DIR=build/checks_eco1 CHECK_PARTITION_BUILD=build/olc_partition_eco1 \
	CHECK_TOP_BUILD=build/fantail_olc_eco1 CHECK_PARTITION_LAYOUT=build/olc_partition_eco1/05_final.odb \
	CHECK_TOP_LAYOUT=build/fantail_olc_eco1/04_repair.odb CHECK_DESIGN=$(ECO1_SOURCE)/designs/fantail_olc.json \
	CHECK_SOURCE=$(ECO1_SOURCE)
ECO1_FIGURES = FIGURES_PARTITION=olc_partition_eco1 FIGURES_TOP=fantail_olc_eco1 FIGURES_CHECK_DIR=build/checks_eco1

.PHONY: signoff-1.1 eco1 eco1-checks eco1-checks-bad handoff-eco1 run-pictures-eco1
signoff-1.1:
	@$(call release_start,release 1.1 sign-off); \
	step partition $(MAKE) place final mode-sdc LEVEL=olc_partition THREADS=$(THREADS); \
	step top $(MAKE) place final mode-sdc LEVEL=fantail_olc THREADS=$(THREADS); \
	step eco1-partition $(MAKE) final mode-sdc LEVEL=olc_partition_eco1 THREADS=$(THREADS); \
	step eco1-top $(MAKE) final mode-sdc LEVEL=fantail_olc_eco1 THREADS=$(THREADS); \
	step eco1-case $(MAKE) eco1-case THREADS=$(THREADS); \
	step signoff-olc_partition_eco1 signoff run signoff/olc_partition_eco1.toml --release -j $(THREADS); \
	step checks $(MAKE) -k checks $(ECO1_CHECKS) THREADS=$(THREADS); \
	step checks-bad $(MAKE) -k checks-bad $(ECO1_CHECKS) THREADS=$(THREADS); \
	step signoff-fantail_olc_eco1 signoff run signoff/fantail_olc_eco1.toml --release -j $(THREADS); \
	step handoff $(MAKE) handoff-eco1 THREADS=$(THREADS) HANDOFF_RUN="make signoff-1.1 of $$(git rev-parse --short HEAD)"; \
	step pictures $(MAKE) run-pictures-eco1; \
	$(call release_end,release 1.1 sign-off); \
	$(ECO1_FIGURES) python3 flow/figures.py $(RELEASE_DIR) | tee $(RELEASE_DIR)/figures.txt || status=1; \
	exit $$status

# Both ECO levels on release 1.0's layouts
eco1:
	$(MAKE) place final mode-sdc LEVEL=olc_partition THREADS=$(THREADS)
	$(MAKE) place final mode-sdc LEVEL=fantail_olc THREADS=$(THREADS)
	$(MAKE) final mode-sdc LEVEL=olc_partition_eco1 THREADS=$(THREADS)
	$(MAKE) final mode-sdc LEVEL=fantail_olc_eco1 THREADS=$(THREADS)

eco1-checks:
	$(MAKE) -k checks $(ECO1_CHECKS) THREADS=$(THREADS)

eco1-checks-bad:
	$(MAKE) -k checks-bad $(ECO1_CHECKS) THREADS=$(THREADS)

handoff-eco1:
	$(MAKE) final mode-sdc LEVEL=olc_partition_eco1 THREADS=$(THREADS)
	$(MAKE) final mode-sdc LEVEL=fantail_olc_eco1 THREADS=$(THREADS)
	python3 flow/handoff.py build/handoff_eco1 "$(HANDOFF_RUN)" --partition-build build/olc_partition_eco1 \
		--top-build build/fantail_olc_eco1 --check-dir build/checks_eco1 $(handoff_compare)

# Hand-off from the spared layouts, with each level's table of spare and tie cells
.PHONY: handoff-spares handoff-spares-bad
handoff-spares:
	$(MAKE) final mode-sdc LEVEL=olc_partition_spares THREADS=$(THREADS)
	$(MAKE) final mode-sdc LEVEL=fantail_olc_spares THREADS=$(THREADS)
	python3 flow/handoff.py build/handoff_spares "$(HANDOFF_RUN)" --partition-build build/olc_partition_spares \
		--top-build build/fantail_olc_spares --check-dir build/checks_spares --spares $(handoff_compare)

# The spare tables on a missing partition build and on release 1.1's top, which has no spare cells
HANDOFF_SPARES_BAD_DIR ?= build/handoff_spares_bad
handoff-spares-bad:
	@mkdir -p $(HANDOFF_SPARES_BAD_DIR)
	@{ echo "FAIL  handoff: $(HANDOFF_SPARES_BAD_DIR)/no_build/final.def is missing"; \
		echo "FAIL  handoff: no spare cells in build/fantail_olc_eco1/final.def"; } > $(HANDOFF_SPARES_BAD_DIR)/expected.txt
	$(call expect_failure,handoff-spares-bad,$(HANDOFF_SPARES_BAD_DIR)/handoff.log,$(HANDOFF_SPARES_BAD_DIR)/expected.txt,\
		python3 flow/handoff.py $(HANDOFF_SPARES_BAD_DIR)/package "bad input" --partition-build $(HANDOFF_SPARES_BAD_DIR)/no_build \
		--top-build build/fantail_olc_eco1 --check-dir build/checks_spares --spares)

# The manifest on bad inputs, from release 1.3's builds without building them (the spared partition,
# the ECO 2 top and its checks' folder, which make signoff builds): a build folder whose name is no
# level (a link to the spared partition's build), where no maker may be found and no package
# written, and a second package in which doc/interface.rst gained a byte, whose row must say that
# it differs while every other row repeats. HANDOFF_MANIFEST_BAD_PARTITION and
# HANDOFF_MANIFEST_BAD_BUILDS name another release's builds.
HANDOFF_MANIFEST_BAD_DIR ?= build/handoff_manifest_bad
HANDOFF_MANIFEST_BAD_PARTITION ?= build/olc_partition_spares
HANDOFF_MANIFEST_BAD_BUILDS ?= --top-build build/fantail_olc_eco2 --check-dir build/checks_eco2 --spares
.PHONY: handoff-manifest-bad
handoff-manifest-bad:
	@rm -rf $(HANDOFF_MANIFEST_BAD_DIR)
	@mkdir -p $(HANDOFF_MANIFEST_BAD_DIR)/build
	@ln -s $(abspath $(HANDOFF_MANIFEST_BAD_PARTITION)) $(HANDOFF_MANIFEST_BAD_DIR)/build/olc_partition_renamed
	@echo "FAIL  handoff: no maker for $(HANDOFF_MANIFEST_BAD_DIR)/build/olc_partition_renamed: no level olc_partition_renamed" \
		> $(HANDOFF_MANIFEST_BAD_DIR)/maker_expected.txt
	$(call expect_failure,handoff-maker-bad,$(HANDOFF_MANIFEST_BAD_DIR)/maker.log,$(HANDOFF_MANIFEST_BAD_DIR)/maker_expected.txt,\
		python3 flow/handoff.py $(HANDOFF_MANIFEST_BAD_DIR)/renamed "bad input" \
		--partition-build $(HANDOFF_MANIFEST_BAD_DIR)/build/olc_partition_renamed $(HANDOFF_MANIFEST_BAD_BUILDS))
	@if [ -e $(HANDOFF_MANIFEST_BAD_DIR)/renamed ]; then \
		echo "FAIL  handoff-maker-bad: a package was written without its makers"; exit 1; fi
	@python3 flow/handoff.py $(HANDOFF_MANIFEST_BAD_DIR)/first "bad input, first" \
		--partition-build $(HANDOFF_MANIFEST_BAD_PARTITION) $(HANDOFF_MANIFEST_BAD_BUILDS) > $(HANDOFF_MANIFEST_BAD_DIR)/first.log
	@cp -al $(HANDOFF_MANIFEST_BAD_DIR)/first $(HANDOFF_MANIFEST_BAD_DIR)/changed
	@rm $(HANDOFF_MANIFEST_BAD_DIR)/changed/doc/interface.rst
	@{ cat $(HANDOFF_MANIFEST_BAD_DIR)/first/doc/interface.rst; echo; } > $(HANDOFF_MANIFEST_BAD_DIR)/changed/doc/interface.rst
	@python3 flow/handoff.py $(HANDOFF_MANIFEST_BAD_DIR)/second "bad input, second" \
		--partition-build $(HANDOFF_MANIFEST_BAD_PARTITION) $(HANDOFF_MANIFEST_BAD_BUILDS) \
		--compare $(HANDOFF_MANIFEST_BAD_DIR)/changed --compare-run "changed copy" > $(HANDOFF_MANIFEST_BAD_DIR)/second.log
	@awk -F '\t' '!/^#/ { rows++; \
		if ($$1 == "doc/interface.rst") { if ($$6 !~ /^no \(differs from changed copy\)/) bad++; else seen++ } \
		else if ($$6 !~ /^yes \(same bytes in changed copy\)/) bad++ } \
		END { if (rows == 0 || bad || !seen) exit 1 }' $(HANDOFF_MANIFEST_BAD_DIR)/second/MANIFEST.tsv \
		|| { echo "FAIL  handoff-compare-bad: the changed file is not the only one marked as differing, manifest in $(HANDOFF_MANIFEST_BAD_DIR)/second/MANIFEST.tsv"; exit 1; }
	@grep -P '^doc/interface.rst\t' $(HANDOFF_MANIFEST_BAD_DIR)/second/MANIFEST.tsv | cut -f1,6
	@echo "PASS  handoff-manifest-bad: no maker and no package for a build of no level; the changed file differs, the other files repeat"

run-pictures-eco1:
	convert build/olc_partition_eco1/reports/final.png -resize 640x -colors 64 runs/partition.png
	convert build/fantail_olc_eco1/reports/final.png -resize 720x -colors 64 runs/top.png

# Release 1.0's own sign-off, as recorded in release-1, from the same tree
.PHONY: signoff-1.0
signoff-1.0:
	@$(call release_start,release 1.0 sign-off); \
	step partition $(MAKE) place final mode-sdc LEVEL=olc_partition THREADS=$(THREADS); \
	step top $(MAKE) place final mode-sdc LEVEL=fantail_olc THREADS=$(THREADS); \
	step checks $(MAKE) -k checks THREADS=$(THREADS); \
	step checks-bad $(MAKE) -k checks-bad THREADS=$(THREADS); \
	step signoff-olc_partition signoff run signoff/olc_partition.toml --release -j $(THREADS); \
	step signoff-fantail_olc signoff run signoff/fantail_olc.toml --release -j $(THREADS); \
	step handoff $(MAKE) handoff THREADS=$(THREADS) HANDOFF_RUN="make signoff-1.0 of $$(git rev-parse --short HEAD)"; \
	step pictures $(MAKE) run-pictures; \
	$(call release_end,release 1.0 sign-off); \
	python3 flow/figures.py $(RELEASE_DIR) | tee $(RELEASE_DIR)/figures.txt || status=1; \
	exit $$status

# Every result from committed files: the release sign-off above
.PHONY: rebuild
rebuild: signoff
