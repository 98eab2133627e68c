# Sample reset swept against the end of an APB transfer on a routed top, with SDF delays from the
# top's own extraction at the slow and the fast corner
#
# make eco3-window [ECO3_WINDOW_LAYOUT=eco3|1.4|f150]   ECO 3's top by default, release 1.4's or the
#   150 MHz top
# make eco3-window-record [ECO3_WINDOW_LAYOUT=...]   the last summary of that layout into runs/
# make eco3-window-bad   release 1.4's top at the slow corner, CTRL read only, which must fail

ECO3_WINDOW_LAYOUT ?= eco3
ECO3_WINDOW_STEP_PS ?= 50
# One apb_pclk period before the completing edge; a wider span reaches resets that the APB half sees
# before the transfer ends
ECO3_WINDOW_SPAN_PS ?= 20000
# Each run takes a little over one core, so three at a time stay within four
ECO3_WINDOW_JOBS ?= 3
ECO3_WINDOW_CORNERS ?= slow fast
ECO3_WINDOW_KINDS ?= read write refused

# Layouts by name: the routed top, the sources of its partition RTL, the make target of that copy
# and the partition's views. smp_clk runs at the period of the top's final constraints.
eco3_window_top = $(if $(filter 1.4,$(1)),build/fantail_olc_lp,$(if $(filter eco3,$(1)),build/fantail_olc_eco3,$(if $(filter f150,$(1)),build/fantail_olc_f150)))
eco3_window_source = $(if $(filter 1.4,$(1)),$(LP_SOURCE),$(if $(filter eco3,$(1)),$(ECO3_SOURCE),$(if $(filter f150,$(1)),$(F150_SOURCE))))
eco3_window_source_target = $(if $(filter 1.4,$(1)),lp-source,$(if $(filter eco3,$(1)),eco3-source,$(if $(filter f150,$(1)),f150-source)))
ECO3_WINDOW_PARTITION ?=
eco3_window_partition = $(or $(ECO3_WINDOW_PARTITION),$(if $(filter f150,$(1)),build/olc_partition_f150,build/olc_partition_lp))
ECO3_WINDOW_TOP ?= $(call eco3_window_top,$(ECO3_WINDOW_LAYOUT))
ECO3_WINDOW_SOURCE ?= $(call eco3_window_source,$(ECO3_WINDOW_LAYOUT))
ECO3_WINDOW_DIR ?= build/eco3/window_$(ECO3_WINDOW_LAYOUT)

# Static timing writes the SDF (the OpenROAD binary that draws the pictures, for its OpenSTA); the
# project's simulator runs the steps
ECO3_WINDOW_STA = $(PICTURE_TOOL) -no_init -no_splash -threads $(THREADS) -exit
ECO3_WINDOW_SIM := tools/sim.sh run

# $(1) layout name, $(2) top, $(3) partition RTL copy, $(4) output folder, $(5) corners, $(6) kinds,
# $(7) the command named in the summary
define eco3_window_run
python3 checks/eco3_window/window.py --label "layout $(1)" --top $(2) --partition $(call eco3_window_partition,$(1)) \
	--source $(3) --out $(4) --sta "$(ECO3_WINDOW_STA)" --sim "$(ECO3_WINDOW_SIM)" --jobs $(ECO3_WINDOW_JOBS) \
	--step-ps $(ECO3_WINDOW_STEP_PS) --span-ps $(ECO3_WINDOW_SPAN_PS) --corners "$(5)" --kinds "$(6)" --command "$(7)"
endef

# Settings given on the command line, for the command that the summary names
eco3_window_settings = $(foreach setting,ECO3_WINDOW_STEP_PS ECO3_WINDOW_SPAN_PS ECO3_WINDOW_CORNERS ECO3_WINDOW_KINDS,\
	$(if $(filter command line,$(origin $(setting))),$(setting)='$($(setting))'))

.PHONY: eco3-window eco3-window-record eco3-window-bad
eco3-window: $(call eco3_window_source_target,$(ECO3_WINDOW_LAYOUT))
	@[ -n "$(ECO3_WINDOW_TOP)" ] || { echo "FAIL  eco3-window: cannot run: ECO3_WINDOW_LAYOUT is 1.4, eco3 or f150, not '$(ECO3_WINDOW_LAYOUT)'"; exit 1; }
	@rm -rf $(ECO3_WINDOW_DIR)
	@mkdir -p $(ECO3_WINDOW_DIR)
	@$(call eco3_window_run,$(ECO3_WINDOW_LAYOUT),$(ECO3_WINDOW_TOP),$(ECO3_WINDOW_SOURCE),$(ECO3_WINDOW_DIR),\
		$(ECO3_WINDOW_CORNERS),$(ECO3_WINDOW_KINDS),make eco3-window ECO3_WINDOW_LAYOUT=$(ECO3_WINDOW_LAYOUT)$(if $(strip $(eco3_window_settings)), $(strip $(eco3_window_settings))))

# The summary of a whole run alone: both corners, every kind, 50 ps steps over one period
eco3-window-record:
	@summary=$(ECO3_WINDOW_DIR)/summary.txt; \
	[ -f $$summary ] || { echo "FAIL  eco3-window-record: no $$summary"; exit 1; }; \
	for corner in slow fast; do \
		for kind in read write refused; do \
			grep -q "^$$corner $$kind: 401 steps of 50 ps" $$summary \
				|| { echo "FAIL  eco3-window-record: $$summary has no whole sweep of $$corner $$kind"; exit 1; }; \
		done; \
	done; \
	cp $$summary runs/eco3_window_$(ECO3_WINDOW_LAYOUT).txt; \
	echo "runs/eco3_window_$(ECO3_WINDOW_LAYOUT).txt from $$summary"

# Release 1.4's top, whose APB half a sample reset clears at any time, must show the window
ECO3_WINDOW_BAD_DIR ?= build/eco3/window_bad
eco3-window-bad: lp-source
	@rm -rf $(ECO3_WINDOW_BAD_DIR)
	@mkdir -p $(ECO3_WINDOW_BAD_DIR)/run
	@echo "FAIL  eco3-window: slow read: " > $(ECO3_WINDOW_BAD_DIR)/expected.txt
	$(call expect_failure,eco3-window-bad,$(ECO3_WINDOW_BAD_DIR)/run.log,$(ECO3_WINDOW_BAD_DIR)/expected.txt,\
		$(call eco3_window_run,1.4,build/fantail_olc_lp,$(LP_SOURCE),$(ECO3_WINDOW_BAD_DIR)/run,slow,read,make eco3-window-bad))
	@grep -E '^(slow read|Reference slow read)' $(ECO3_WINDOW_BAD_DIR)/run.log | sed 's/^/      /'
