# ECO 1's failing case: the counters test of the ECO's bench on release 1.0's RTL, where it must
# fail on the counts that software loses and on nothing else, and on the ECO's RTL, where it must
# pass. Both run in the four-state simulator.
#
# make eco1-case [ECO1_CASE_RTL_PATCH=...] [ECO1_CASE_BENCH_PATCH=...]

ECO1_CASE_DIR := build/eco1/case
ECO1_CASE_RELEASE := build/eco1/case-1.0
ECO1_CASE_ECO := build/eco1/src
ECO1_CASE_RTL_PATCH ?= eco/eco1/rtl.patch
ECO1_CASE_BENCH_PATCH ?= eco/eco1/bench.patch
ECO1_CASE_LIMIT ?= 600
ECO1_CASE_THREADS ?= 2
ECO1_CASE_SHORTFALL := counters: shortfall, software accounted

# Kit models: SRAMs, and the cells for the clock gates
ECO1_CASE_MODELS = $(foreach name,core_behavioral_bm_bist 256x64_c2_bm_bist 256x32_c2_bm_bist 512x64_c2_bm_bist,\
	$(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(name).v) \
	$(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# Design and bench files of a copy's top description, and the plusargs of its counters run
ECO1_CASE_INPUTS = python3 -c 'import json, sys; \
	design = json.load(open(sys.argv[1])); \
	runs = [run for run in design["bench"]["plusargs"] if "+test=counters" in run.split()]; \
	runs or sys.exit(sys.argv[1] + " has no counters run"); \
	print(" ".join(design["files"] + design["bench"]["files"] + runs[0].split()))'

# One run: $(1) name, $(2) copy; the exit status goes beside the log
define eco1_case_run
	@inputs=$$($(ECO1_CASE_INPUTS) $(2)/designs/fantail_olc.json) \
		|| { echo "FAIL  eco1-case: cannot run: no counters run in $(2)/designs/fantail_olc.json"; exit 1; }; \
	status=0; \
	tools/sim.sh run --top fantail_olc_tb --define FUNCTIONAL --gate --limit $(ECO1_CASE_LIMIT) \
		--threads $(ECO1_CASE_THREADS) $(ECO1_CASE_MODELS) $$inputs > $(ECO1_CASE_DIR)/$(1).log 2>&1 || status=$$?; \
	echo $$status > $(ECO1_CASE_DIR)/$(1).status
endef

# Why a run did not end as it must, or nothing: $$1 name, $$2 the summary's version, $$3 1 where
# the shortfall is the run's one failure, 0 where it must pass
define eco1_case_judge
judge() { \
	log=$(ECO1_CASE_DIR)/$$1.log; \
	status=$$(cat $(ECO1_CASE_DIR)/$$1.status); \
	others=$$(grep -iE 'error|fatal|assert' $$log | grep -vF '$(ECO1_CASE_SHORTFALL)' \
		| grep -vxF 'BENCH FAIL: 1 errors' | head -n 3); \
	case $$status in \
		124|137) echo "timed out after $(ECO1_CASE_LIMIT) s"; return ;; \
		127) echo "cannot run: no simulator"; return ;; \
	esac; \
	if ! grep -q "^COUNTERS version $$2: events [0-9]*, accounted [0-9]* " $$log; then \
		echo "no summary line of version $$2 (exit status $$status)"; \
	elif [ $$3 -eq 1 ] && ! grep -qF '$(ECO1_CASE_SHORTFALL)' $$log; then \
		echo "no shortfall reported"; \
	elif [ $$3 -eq 1 ] && [ -n "$$others" ]; then \
		echo "failed for another reason too: $$(echo "$$others" | head -n 1)"; \
	elif [ $$3 -eq 1 ] && { [ $$status -eq 0 ] || ! grep -qxF 'BENCH FAIL: 1 errors' $$log; }; then \
		echo "did not end with the shortfall as its one error (exit status $$status)"; \
	elif [ $$3 -eq 0 ] && grep -qF '$(ECO1_CASE_SHORTFALL)' $$log; then \
		echo "shortfall reported"; \
	elif [ $$3 -eq 0 ] && { [ $$status -ne 0 ] || [ -n "$$others" ] || [ "$$(grep '^BENCH ' $$log | tail -n 1)" != "BENCH PASS" ]; }; then \
		echo "failed (exit status $$status): $$(echo "$$others" | head -n 1)"; \
	fi; \
}
endef

.PHONY: eco1-case
eco1-case:
	@rm -rf $(ECO1_CASE_DIR)
	@mkdir -p $(ECO1_CASE_DIR)
	@for model in $(ECO1_CASE_MODELS); do \
		[ -f $$model ] || { echo "FAIL  eco1-case: cannot run: no model $$model"; exit 1; }; \
	done
	@flow/eco/source.sh $(ECO1_CASE_RELEASE) $(ECO1_CASE_BENCH_PATCH) > $(ECO1_CASE_DIR)/source.log 2>&1 \
		|| { cat $(ECO1_CASE_DIR)/source.log; echo "FAIL  eco1-case: cannot run: $(ECO1_CASE_BENCH_PATCH) does not apply to release 1.0"; exit 1; }
	@flow/eco/source.sh $(ECO1_CASE_ECO) $(ECO1_CASE_RTL_PATCH) $(ECO1_CASE_BENCH_PATCH) >> $(ECO1_CASE_DIR)/source.log 2>&1 \
		|| { cat $(ECO1_CASE_DIR)/source.log; echo "FAIL  eco1-case: cannot run: the ECO's patches do not apply"; exit 1; }
	$(call eco1_case_run,release-1.0,$(ECO1_CASE_RELEASE))
	$(call eco1_case_run,eco1,$(ECO1_CASE_ECO))
	@$(eco1_case_judge); \
	failed=0; \
	reason=$$(judge release-1.0 1 1); \
	if [ -n "$$reason" ]; then \
		echo "FAIL  eco1-case: release 1.0 $$reason, log in $(ECO1_CASE_DIR)/release-1.0.log"; \
		failed=1; \
	fi; \
	reason=$$(judge eco1 2 0); \
	if [ -n "$$reason" ]; then \
		echo "FAIL  eco1-case: ECO 1 $$reason, log in $(ECO1_CASE_DIR)/eco1.log"; \
		failed=1; \
	fi; \
	for name in release-1.0 eco1; do \
		echo "      $$name: $$(grep -m 1 '^COUNTERS ' $(ECO1_CASE_DIR)/$$name.log || echo 'no summary line')"; \
	done; \
	grep -hF '$(ECO1_CASE_SHORTFALL)' $(ECO1_CASE_DIR)/release-1.0.log | sed 's/^/      /'; \
	[ $$failed -eq 0 ] || exit 1; \
	echo "PASS  eco1-case: release 1.0 fails on the shortfall alone and ECO 1 passes, logs in $(ECO1_CASE_DIR)"
