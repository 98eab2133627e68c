# ECO 3's failing case: the reset-transfers test of the ECO's bench on release 1.4's RTL (revision
# 3, the low-power copy), where it must fail on the behaviour that revision 4 changes and on nothing
# else, and on revision 4's RTL, where it must pass. Both run in the four-state simulator.
#
# make eco3-case [ECO3_CASE_RTL_PATCH=...] [ECO3_CASE_BENCH_PATCH=...]
# make eco3-case-bad   the same test on revision 4 with its refusal not waiting for settle (design
#                      review, ECO 3, G2), where it must fail

ECO3_CASE_DIR := build/eco3/case
ECO3_CASE_RELEASE := build/eco3/case-1.4
ECO3_CASE_ECO := build/eco3/case-eco3
ECO3_CASE_BAD := build/eco3/case-bad
ECO3_CASE_BASE_PATCHES := $(LP_PATCHES)
ECO3_CASE_RTL_PATCH ?= eco/eco3/rtl.patch
ECO3_CASE_BENCH_PATCH ?= eco/eco3/bench.patch
ECO3_CASE_LIMIT ?= 600
ECO3_CASE_THREADS ?= 2

# The bad input: revision 4's first RTL patch, whose refusal register did not wait for settle
ECO3_CASE_BAD_FILE := rtl/top/olc_apb_slave.sv
ECO3_CASE_BAD_SED := s/\(refuse <= apb_psel .*\) && settle\[1\];/\1;/

# Kit models: SRAMs, and the cells for the clock gates
ECO3_CASE_MODELS = $(foreach name,core_behavioral_bm_bist 256x64_c2_bm_bist 256x32_c2_bm_bist 512x64_c2_bm_bist,\
	$(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(name).v) \
	$(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# Design and bench files of a copy's top description, and the plusargs of its reset-transfers run
ECO3_CASE_INPUTS = python3 -c 'import json, sys; \
	design = json.load(open(sys.argv[1])); \
	runs = [run for run in design["bench"]["plusargs"] if "+test=reset_transfers" in run.split()]; \
	runs or sys.exit(sys.argv[1] + " has no reset_transfers run"); \
	print(" ".join(design["files"] + design["bench"]["files"] + runs[0].split()))'

# One run: $(1) name, $(2) copy, $(3) target; the exit status goes beside the log
define eco3_case_run
	@inputs=$$($(ECO3_CASE_INPUTS) $(2)/designs/fantail_olc.json) \
		|| { echo "FAIL  $(3): cannot run: no reset_transfers run in $(2)/designs/fantail_olc.json"; exit 1; }; \
	status=0; \
	tools/sim.sh run --top fantail_olc_tb --define FUNCTIONAL --gate --limit $(ECO3_CASE_LIMIT) \
		--threads $(ECO3_CASE_THREADS) $(ECO3_CASE_MODELS) $$inputs > $(ECO3_CASE_DIR)/$(1).log 2>&1 || status=$$?; \
	echo $$status > $(ECO3_CASE_DIR)/$(1).status
endef

# Why a run did not end as it must, or nothing: $$1 name, $$2 the summary's version, $$3 1 where
# it must fail on the changed behaviour alone, 0 where it must pass. The summary line counts the
# failed checks by kind: the edge at which a transfer ended, its outcome, apb_prdata, the
# transfers after a release, the ID version, and other. On release 1.4 each of the first five
# must fail, none of the sixth, and the bench's error count must be their sum.
define eco3_case_judge
judge() { \
	log=$(ECO3_CASE_DIR)/$$1.log; \
	status=$$(cat $(ECO3_CASE_DIR)/$$1.status); \
	summary=$$(grep -E "^RESET_TRANSFERS version $$2: cases [0-9]+, failed [0-9]+ \(end [0-9]+, outcome [0-9]+, data [0-9]+, release [0-9]+, ID version [0-9]+, other [0-9]+\)$$" $$log | head -n 1); \
	others=$$(grep -iE 'error|fatal|assert' $$log | grep -vE '^ERROR: +[0-9.]+ ns \(sample [0-9]+\) reset transfers, ' \
		| grep -vE '^ERROR: .*: reset transfers: [0-9]+ of [0-9]+ cases failed, [0-9]+ errors$$' \
		| grep -vE '^BENCH FAIL: [0-9]+ errors$$' | head -n 3); \
	case $$status in \
		124|137) echo "timed out after $(ECO3_CASE_LIMIT) s"; return ;; \
		127) echo "cannot run: no simulator"; return ;; \
	esac; \
	if [ -z "$$summary" ]; then \
		echo "no summary line of version $$2 (exit status $$status)"; \
		return; \
	fi; \
	read -r cases failed end outcome data release version other <<< "$$(echo "$$summary" | sed -E 's/.*cases ([0-9]+), failed ([0-9]+) \(end ([0-9]+), outcome ([0-9]+), data ([0-9]+), release ([0-9]+), ID version ([0-9]+), other ([0-9]+)\)$$/\1 \2 \3 \4 \5 \6 \7 \8/')"; \
	errors=$$(sed -n 's/^BENCH FAIL: \([0-9]*\) errors$$/\1/p' $$log | tail -n 1); \
	if [ $$3 -eq 1 ]; then \
		if [ $$status -eq 0 ]; then \
			echo "passed (exit status 0)"; \
		elif [ $$other -ne 0 ] || [ -n "$$others" ]; then \
			echo "failed for another reason too: $$other other checks, $$(echo "$$others" | head -n 1)"; \
		elif [ $$end -eq 0 ] || [ $$outcome -eq 0 ] || [ $$data -eq 0 ] || [ $$release -eq 0 ] || [ $$version -eq 0 ]; then \
			echo "did not fail on every changed behaviour (end $$end, outcome $$outcome, data $$data, release $$release, ID version $$version)"; \
		elif [ "$$errors" != "$$((end + outcome + data + release + version))" ]; then \
			echo "failed for another reason too: $${errors:-no} bench errors for $$((end + outcome + data + release + version)) failed checks"; \
		fi; \
	elif [ $$status -ne 0 ] || [ $$failed -ne 0 ] || [ -n "$$others" ] || [ "$$(grep '^BENCH ' $$log | tail -n 1)" != "BENCH PASS" ]; then \
		echo "failed (exit status $$status, $$failed of $$cases cases): $$(grep -m 1 -iE 'error|fatal|assert' $$log)"; \
	fi; \
}
endef

# Copies of the sources; $(1) target
define eco3_case_sources
	@rm -rf $(ECO3_CASE_DIR)
	@mkdir -p $(ECO3_CASE_DIR)
	@for model in $(ECO3_CASE_MODELS); do \
		[ -f $$model ] || { echo "FAIL  $(1): cannot run: no model $$model"; exit 1; }; \
	done
	@flow/eco/source.sh $(ECO3_CASE_RELEASE) $(ECO3_CASE_BASE_PATCHES) $(ECO3_CASE_BENCH_PATCH) > $(ECO3_CASE_DIR)/source.log 2>&1 \
		|| { cat $(ECO3_CASE_DIR)/source.log; echo "FAIL  $(1): cannot run: $(ECO3_CASE_BENCH_PATCH) does not apply to release 1.4"; exit 1; }
	@flow/eco/source.sh $(ECO3_CASE_ECO) $(ECO3_CASE_BASE_PATCHES) $(ECO3_CASE_RTL_PATCH) $(ECO3_CASE_BENCH_PATCH) >> $(ECO3_CASE_DIR)/source.log 2>&1 \
		|| { cat $(ECO3_CASE_DIR)/source.log; echo "FAIL  $(1): cannot run: the ECO's patches do not apply"; exit 1; }
endef

.PHONY: eco3-case eco3-case-bad
eco3-case:
	$(call eco3_case_sources,eco3-case)
	$(call eco3_case_run,release-1.4,$(ECO3_CASE_RELEASE),eco3-case)
	$(call eco3_case_run,eco3,$(ECO3_CASE_ECO),eco3-case)
	@$(eco3_case_judge); \
	failed=0; \
	reason=$$(judge release-1.4 3 1); \
	if [ -n "$$reason" ]; then \
		echo "FAIL  eco3-case: release 1.4 $$reason, log in $(ECO3_CASE_DIR)/release-1.4.log"; \
		failed=1; \
	fi; \
	reason=$$(judge eco3 4 0); \
	if [ -n "$$reason" ]; then \
		echo "FAIL  eco3-case: ECO 3 $$reason, log in $(ECO3_CASE_DIR)/eco3.log"; \
		failed=1; \
	fi; \
	for name in release-1.4 eco3; do \
		grep '^RESET_TRANSFERS ' $(ECO3_CASE_DIR)/$$name.log | sed "s/^/      $$name: /"; \
		grep -q '^RESET_TRANSFERS version ' $(ECO3_CASE_DIR)/$$name.log || echo "      $$name: no summary line"; \
	done; \
	grep -h -m 3 ' reset transfers, ' $(ECO3_CASE_DIR)/release-1.4.log | sed 's/^/      /'; \
	[ $$failed -eq 0 ] || exit 1; \
	echo "PASS  eco3-case: release 1.4 fails on the ending edge, outcome, apb_prdata, release and ID version alone and ECO 3 passes, logs in $(ECO3_CASE_DIR)"

# The bad input's run has a folder of its own
eco3-case-bad: ECO3_CASE_DIR := build/eco3/case-bad-run
eco3-case-bad:
	$(call eco3_case_sources,eco3-case-bad)
	@rm -rf $(ECO3_CASE_BAD)
	@cp -r $(ECO3_CASE_ECO) $(ECO3_CASE_BAD)
	@sed -i 's|$(ECO3_CASE_ECO)/|$(ECO3_CASE_BAD)/|g' $(ECO3_CASE_BAD)/designs/*.json
	@sed -i '$(ECO3_CASE_BAD_SED)' $(ECO3_CASE_BAD)/$(ECO3_CASE_BAD_FILE)
	@cmp -s $(ECO3_CASE_ECO)/$(ECO3_CASE_BAD_FILE) $(ECO3_CASE_BAD)/$(ECO3_CASE_BAD_FILE) \
		&& { echo "FAIL  eco3-case-bad: cannot run: the refusal line is not in $(ECO3_CASE_BAD_FILE)"; exit 1; } || true
	$(call eco3_case_run,bad,$(ECO3_CASE_BAD),eco3-case-bad)
	@$(eco3_case_judge); \
	reason=$$(judge bad 4 0); \
	case "$$reason" in \
		"") echo "FAIL  eco3-case-bad: the reset-transfers test passed on the bad input, log in $(ECO3_CASE_DIR)/bad.log"; exit 1 ;; \
		failed*) ;; \
		*) echo "FAIL  eco3-case-bad: the run on the bad input did not end in a failed test: $$reason, log in $(ECO3_CASE_DIR)/bad.log"; exit 1 ;; \
	esac; \
	grep '^RESET_TRANSFERS version ' $(ECO3_CASE_DIR)/bad.log | sed 's/^/      /'; \
	grep -h -m 2 ' reset transfers, ' $(ECO3_CASE_DIR)/bad.log | sed 's/^/      /'; \
	echo "PASS  eco3-case-bad: the reset-transfers test fails on revision 4 with the refusal not waiting for settle, log in $(ECO3_CASE_DIR)/bad.log"
