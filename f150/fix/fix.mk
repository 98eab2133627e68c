# Revision 5's corrections (f150/fix) against release 2.0's RTL, in the simulator
#
# make f150-fix-tests   the bench's time-out run on a copy with the corrections and on one without
#                       them, and its channels, workload and time-out runs built with 13 channels on
#                       both; each must pass with the corrections and fail without them as expected.
#                       The two copies run side by side, two threads each.

F150_FIX_DIR := build/f150/fix
F150_FIX_FIXED := $(F150_FIX_DIR)/fixed
F150_FIX_RELEASE := $(F150_FIX_DIR)/release
F150_FIX_FIXED_PATCHES := $(ECO3_PATCHES) f150/rtl.patch f150/bench.patch f150/fix/rtl.patch f150/fix/bench.patch
F150_FIX_RELEASE_PATCHES := $(ECO3_PATCHES) f150/rtl.patch f150/bench.patch f150/fix/bench.patch
# The expected failures below name partitions of 13 channels (INFO 0x0D00, channel 12)
F150_FIX_CHANNELS := 13
F150_FIX_LIMIT ?= 300
F150_FIX_THREADS ?= 2

# Kit models: SRAMs, and the cells for the clock gates
F150_FIX_MODELS = $(foreach name,core_behavioral_bm_bist 256x64_c2_bm_bist 256x32_c2_bm_bist 512x64_c2_bm_bist,\
	$(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(name).v) \
	$(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# Design and bench files of a copy's top description, the plusargs of its one run that names the
# test, and the period of its first clock as the sign-off adds it
F150_FIX_INPUTS = python3 -c 'import json, sys; \
	design = json.load(open(sys.argv[1] + "/designs/fantail_olc.json")); \
	named = lambda run: any(sys.argv[2] in word[len("+test="):].split(",") for word in run.split() if word.startswith("+test=")); \
	runs = [run for run in design["bench"]["plusargs"] if named(run)]; \
	len(runs) == 1 or sys.exit(sys.argv[1] + " lists " + str(len(runs)) + " runs of test " + sys.argv[2]); \
	clock = design["clocks"][0]; \
	clock["port"] == "smp_clk" or sys.exit(sys.argv[1] + " names no smp_clk period first"); \
	print(" ".join(design["files"] + design["bench"]["files"] + runs[0].split() + ["+period_ns=" + str(clock["period_ns"])]))'

# A copy, made again when its patches, the frozen sources or hardened_top.py change: $(1) folder,
# $(2) patches. As make f150-source does, a copy with f150/fix/rtl.patch gets the top that the
# partition's own runs wrap around its netlist.
define f150_fix_source
	@hash=$$( { sha256sum $(2) flow/eco/source.sh f150/fix/hardened_top.py; find rtl tb model designs -type f | sort | xargs sha256sum; } | sha256sum); \
	if [ "$$hash" != "$$(cat $(1).hash 2> /dev/null)" ]; then \
		echo "[f150-fix] source $(1)"; \
		rm -f $(1).hash; \
		flow/eco/source.sh $(1) $(2) > $(1).log 2>&1 \
			|| { cat $(1).log; echo "FAIL  f150-fix-tests: cannot run: the patches do not apply for $(1)"; exit 1; }; \
		$(if $(filter f150/fix/rtl.patch,$(2)),python3 f150/fix/hardened_top.py $(1) \
			|| { echo "FAIL  f150-fix-tests: cannot run: no hardened top for $(1)"; exit 1; };) \
		echo "$$hash" > $(1).hash; \
	fi
endef

# run NAME COPY TEST DEFINE: one run of the bench, with its exit status and wall time beside the log.
# Identical lines after their tenth are left out of the log, since on release 2.0's RTL with 13
# channels the bus master's answer assertion fails in every cycle.
# judge NAME EXPECT ERRORS LINE...: the run must end in BENCH PASS (EXPECT pass) or BENCH FAIL
# (fail), with every LINE in its log and, unless ERRORS is -, exactly ERRORS lines of errors.
define f150_fix_functions
run() { \
	log=$(F150_FIX_DIR)/$$1.log; \
	rm -f $$log $(F150_FIX_DIR)/$$1.status $(F150_FIX_DIR)/$$1.seconds; \
	inputs=$$($(F150_FIX_INPUTS) $$2 $$3) || { echo "cannot run: no single $$3 run in $$2/designs/fantail_olc.json" > $$log; echo 2 > $(F150_FIX_DIR)/$$1.status; return; }; \
	start=$$(date +%s); \
	status=0; \
	tools/sim.sh run --top fantail_olc_tb --define FUNCTIONAL --gate $${4:+--define $$4} --limit $(F150_FIX_LIMIT) \
		--threads $(F150_FIX_THREADS) $(F150_FIX_MODELS) $$inputs > $$log 2>&1 || status=$$?; \
	awk 'copies[$$0]++ < 10' $$log > $$log.short && mv $$log.short $$log; \
	echo $$status > $(F150_FIX_DIR)/$$1.status; \
	echo $$(( $$(date +%s) - start )) > $(F150_FIX_DIR)/$$1.seconds; \
}; \
judge() { \
	name=$$1; expect=$$2; errors=$$3; shift 3; \
	log=$(F150_FIX_DIR)/$$name.log; \
	status=$$(cat $(F150_FIX_DIR)/$$name.status); \
	seconds=$$(cat $(F150_FIX_DIR)/$$name.seconds 2> /dev/null || echo 0); \
	case $$status in \
		0|1) ;; \
		124|137) echo "FAIL  f150-fix-tests: $$name: cannot run: timed out after $(F150_FIX_LIMIT) s, log in $$log"; return 1 ;; \
		127) echo "FAIL  f150-fix-tests: $$name: cannot run: no simulator, log in $$log"; return 1 ;; \
		*) echo "FAIL  f150-fix-tests: $$name: cannot run: exit status $$status: $$(grep -m 1 -iE 'error|cannot' $$log), log in $$log"; return 1 ;; \
	esac; \
	verdict=$$(grep '^BENCH ' $$log | tail -n 1); \
	if [ -z "$$verdict" ]; then \
		echo "FAIL  f150-fix-tests: $$name: cannot run: no BENCH line (exit status $$status), log in $$log"; \
		return 1; \
	fi; \
	if [ "$$expect" = pass ] && { [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; }; then \
		echo "FAIL  f150-fix-tests: $$name: failed (exit status $$status, $$verdict): $$(grep -m 1 '^ERROR' $$log), log in $$log"; \
		return 1; \
	fi; \
	if [ "$$expect" = fail ] && [ "$$verdict" = "BENCH PASS" ]; then \
		echo "FAIL  f150-fix-tests: $$name: passed on release 2.0's RTL, log in $$log"; \
		return 1; \
	fi; \
	for line in "$$@"; do \
		if ! grep -qF -- "$$line" $$log; then \
			echo "FAIL  f150-fix-tests: $$name: no line '$$line' ($$verdict), log in $$log"; \
			return 1; \
		fi; \
	done; \
	found=$$(grep -c '^ERROR' $$log || true); \
	if [ "$$errors" != - ] && [ "$$found" != "$$errors" ]; then \
		echo "FAIL  f150-fix-tests: $$name: $$found lines of errors, not the $$errors expected: $$(grep '^ERROR' $$log | head -n 3 | tr '\n' ' '), log in $$log"; \
		return 1; \
	fi; \
	echo "PASS  f150-fix-tests: $$name: $$verdict as expected ($$found lines of errors, $$seconds s), log in $$log"; \
}
endef

.PHONY: f150-fix-tests
f150-fix-tests:
	@mkdir -p $(F150_FIX_DIR)
	@for model in $(F150_FIX_MODELS); do \
		[ -f $$model ] || { echo "FAIL  f150-fix-tests: cannot run: no model $$model"; exit 1; }; \
	done
	$(call f150_fix_source,$(F150_FIX_FIXED),$(F150_FIX_FIXED_PATCHES))
	$(call f150_fix_source,$(F150_FIX_RELEASE),$(F150_FIX_RELEASE_PATCHES))
	@$(f150_fix_functions); \
	failed=0; \
	for copy in fixed release; do \
		( \
			folder=$(F150_FIX_DIR)/$$copy; \
			run timeout-$$copy $$folder timeout ""; \
			for test in channels workload timeout; do \
				run $$test-$(F150_FIX_CHANNELS)-$$copy $$folder $$test OLC_TB_CHANNELS=$(F150_FIX_CHANNELS); \
			done \
		) & \
	done; \
	wait; \
	judge timeout-fixed pass - \
		'time-out case A: the write ended at edge 1025 after its take (pslverr)' \
		'time-out case B in time: the write ended at edge 1024 after its take (done)' \
		'time-out case B: the write ended at edge 1025 after its take (pslverr)' \
		'time-out case C: the write ended at edge 1025 after its take (pslverr)' || failed=1; \
	judge timeout-release fail 2 \
		'time-out case A: the write ended at edge 1026 (pslverr), expected edge 1025 (pslverr)' \
		'time-out case B: the write ended at edge 1025 (done), expected edge 1025 (pslverr)' \
		'time-out case C: the write ended at edge 1025 after its take (pslverr)' \
		'BENCH FAIL: 2 errors' || failed=1; \
	judge channels-$(F150_FIX_CHANNELS)-fixed pass - '$(F150_FIX_CHANNELS) channels per partition' || failed=1; \
	judge channels-$(F150_FIX_CHANNELS)-release fail - '$(F150_FIX_CHANNELS) channels per partition' \
		'INFO of partition 0: 00000600, expected 00000d00' \
		'partition 0 channel 8 register 1 after reset: 00000000, expected 011001ff' \
		'partition 0 channel 12 CARR_FREQ: 00000000, expected 12345678' || failed=1; \
	judge workload-$(F150_FIX_CHANNELS)-fixed pass - '$(F150_FIX_CHANNELS) channels per partition' \
		'FIGURE words_per_channel_epoch 16' '4992 stream words checked in 6 epochs' || failed=1; \
	judge workload-$(F150_FIX_CHANNELS)-release fail - '$(F150_FIX_CHANNELS) channels per partition' \
		'APB read of 9400 gave 00000600, expected 00000d00' \
		'APB read of f400 gave 00000603, expected 00000d03' \
		'with 52 valid channels was not delivered' || failed=1; \
	judge timeout-$(F150_FIX_CHANNELS)-fixed pass - '$(F150_FIX_CHANNELS) channels per partition' \
		'time-out case A: the write ended at edge 1025 after its take (pslverr)' \
		'time-out case B: the write ended at edge 1025 after its take (pslverr)' || failed=1; \
	judge timeout-$(F150_FIX_CHANNELS)-release fail - '$(F150_FIX_CHANNELS) channels per partition' \
		'APB read of 9400 gave 00000600, expected 00000d00' || failed=1; \
	[ $$failed -eq 0 ] || { echo "FAIL  f150-fix-tests: see the lines above, logs in $(F150_FIX_DIR)"; exit 1; }; \
	echo "PASS  f150-fix-tests: the corrected copy passes every run and release 2.0's RTL fails the time-out cases A and B and every run with $(F150_FIX_CHANNELS) channels, logs in $(F150_FIX_DIR)"
