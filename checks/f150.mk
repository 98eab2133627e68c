# The own checks on the 150 MHz layouts
#
# The 150 MHz levels are checked like release 1.5's, into build/checks_f150, with their own limits,
# sign-off configurations and revision 5's sources. The checks read the sample clock's period from
# the limits (simulations, the timing checks' hold on the constraints, the clock trunk's current)
# or from the top's final constraints (the reset window), and time the functional mode with the
# 150 MHz constraints. Shift mode keeps the constraints of every release.
#
# make f150-checks        make -k checks, spare reach, reset crossing, gate activity, the reset window
# make f150-checks-bad    the bad inputs of each
# make print-f150-checks  the settings, for scripts that call the checks themselves

F150_CHECK_DIR := build/checks_f150

# The top's BIST takes 512 cycles more than release 1.5's (doc/plan.rst, 150 MHz grade, Changes).
F150_CHECKS = CHECK_DIR=$(F150_CHECK_DIR) CHECK_PARTITION_BUILD=build/olc_partition_f150 \
	CHECK_TOP_BUILD=build/fantail_olc_f150 CHECK_PARTITION_LAYOUT=build/olc_partition_f150/19_final.odb \
	CHECK_TOP_LAYOUT=build/fantail_olc_f150/18_spare_insert.odb CHECK_DESIGN=$(F150_SOURCE)/designs/fantail_olc.json \
	CHECK_SOURCE=$(F150_SOURCE) CHECK_PARTITION_START=build/olc_partition_f150/05_scan_swap.odb \
	CHECK_TOP_START=build/fantail_olc_f150/05_scan_swap.odb \
	CHECK_PARTITION_LIMITS=signoff/olc_partition_f150.limits.toml CHECK_TOP_LIMITS=signoff/fantail_olc_f150.limits.toml \
	CHECK_MODE_SDCS="func constraints/fantail_olc_f150_func.sdc shift constraints/fantail_olc_shift.sdc" \
	CHECK_BIST_CYCLES=6512 CHECK_GATE_LEVEL=olc_partition_f150 CHECK_FLAT_BAD_SDC=$(F150_FLAT_BAD_SDC)

# Gate activity of revision 5's RTL at the description's period, and the reset window on the
# 150 MHz top at its final constraints' period
F150_GATE_ACTIVITY = LP_GATE_SOURCE=$(F150_SOURCE) LP_GATE_SOURCE_TARGET=f150-source \
	LP_GATE_DIR=$(F150_CHECK_DIR)/gate_activity LP_GATE_PERIOD=design
F150_WINDOW = ECO3_WINDOW_LAYOUT=f150 ECO3_WINDOW_DIR=$(F150_CHECK_DIR)/window \
	ECO3_WINDOW_BAD_DIR=$(F150_CHECK_DIR)/window_bad

# The flat timing case of tests/cases/flat_timing_bad on the 150 MHz constraints
F150_FLAT_BAD_SDC := $(F150_CHECK_DIR)/bad/fantail_olc_f150_func.sdc

.PHONY: f150-checks f150-checks-bad print-f150-checks
f150-checks:
	$(MAKE) -k checks check-spare-reach check-reset-crossing lp-gate-activity eco3-window \
		$(F150_CHECKS) $(F150_GATE_ACTIVITY) $(F150_WINDOW) THREADS=$(THREADS)

# Release 1.4's top stands in as the reset window's bad input: no 150 MHz layout has the window
f150-checks-bad: $(F150_FLAT_BAD_SDC)
	$(MAKE) -k checks-bad check-spare-reach-bad check-reset-crossing-bad check-reset-crossing-cannot-run \
		lp-gate-activity-bad eco3-window-bad $(F150_CHECKS) $(F150_GATE_ACTIVITY) $(F150_WINDOW) THREADS=$(THREADS)

print-f150-checks:
	@echo '$(F150_CHECKS)'

$(F150_FLAT_BAD_SDC): tests/cases/flat_timing_bad/fantail_olc_func.sdc
	@mkdir -p $(@D)
	@sed 's|^source constraints/fantail_olc_func.sdc$$|source constraints/fantail_olc_f150_func.sdc|' $< > $@
	@grep -qx 'source constraints/fantail_olc_f150_func.sdc' $@ \
		|| { rm -f $@; echo "FAIL  f150-checks-bad: cannot run: $< sources no functional constraints"; exit 1; }

# The same in CI, without the timed reset window, which takes most of the time, and without the
# supply checks: the top's power and IR runs count each partition copy by the partition's whole
# sign-off, which CI does not run
F150_CI_CHECKS := check-scan check-reset check-reset-netlist check-topmetal2 check-utilization check-flat-timing \
	check-clock-tree check-bist-netlist check-top-views check-spare-reach check-reset-crossing lp-gate-activity
F150_CI_CHECKS_BAD := check-scan-bad check-reset-bad check-topmetal2-bad check-utilization-bad check-flat-timing-bad check-flat-parasitics-bad \
	check-clock-tree-bad check-gate-bad check-bist-netlist-bad check-top-views-bad check-spare-reach-bad \
	check-reset-crossing-bad check-reset-crossing-cannot-run lp-gate-activity-bad
.PHONY: f150-checks-ci f150-checks-bad-ci
f150-checks-ci:
	$(MAKE) -k $(F150_CI_CHECKS) $(F150_CHECKS) $(F150_GATE_ACTIVITY) THREADS=$(THREADS)

f150-checks-bad-ci: $(F150_FLAT_BAD_SDC)
	$(MAKE) -k $(F150_CI_CHECKS_BAD) $(F150_CHECKS) $(F150_GATE_ACTIVITY) THREADS=$(THREADS)
