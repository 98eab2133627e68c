# ECO 2's failing case: the reset-record test of the ECO's bench on release 1.2's RTL (ECO 1's),
# where it must fail on the missing bit 2 of CTRL and the ID version and on nothing else, and on
# the ECO's RTL, where it must pass. Both run in the four-state simulator.
#
# make eco2-case [ECO2_CASE_RTL_PATCH=...] [ECO2_CASE_BENCH_PATCH=...]

ECO2_CASE_DIR := build/eco2/case
ECO2_CASE_RELEASE := build/eco2/case-1.2
ECO2_CASE_ECO := build/eco2/case-eco2
ECO2_CASE_BASE_PATCHES := eco/eco1/rtl.patch eco/eco1/bench.patch
ECO2_CASE_RTL_PATCH ?= eco/eco2/rtl.patch
ECO2_CASE_BENCH_PATCH ?= eco/eco2/bench.patch
ECO2_CASE_LIMIT ?= 600
ECO2_CASE_THREADS ?= 2

# Kit models: SRAMs, and the cells for the clock gates
ECO2_CASE_MODELS = $(foreach name,core_behavioral_bm_bist 256x64_c2_bm_bist 256x32_c2_bm_bist 512x64_c2_bm_bist,\
	$(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(name).v) \
	$(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# Design and bench files of a copy's top description, and the plusargs of its reset-record run
ECO2_CASE_INPUTS = python3 -c 'import json, sys; \
	design = json.load(open(sys.argv[1])); \
	runs = [run for run in design["bench"]["plusargs"] if "+test=reset_record" in run.split()]; \
	runs or sys.exit(sys.argv[1] + " has no reset_record run"); \
	print(" ".join(design["files"] + design["bench"]["files"] + runs[0].split()))'

# One run: $(1) name, $(2) copy; the exit status goes beside the log
define eco2_case_run
	@inputs=$$($(ECO2_CASE_INPUTS) $(2)/designs/fantail_olc.json) \
		|| { echo "FAIL  eco2-case: cannot run: no reset_record run in $(2)/designs/fantail_olc.json"; exit 1; }; \
	status=0; \
	tools/sim.sh run --top fantail_olc_tb --define FUNCTIONAL --gate --limit $(ECO2_CASE_LIMIT) \
		--threads $(ECO2_CASE_THREADS) $(ECO2_CASE_MODELS) $$inputs > $(ECO2_CASE_DIR)/$(1).log 2>&1 || status=$$?; \
	echo $$status > $(ECO2_CASE_DIR)/$(1).status
endef

# Why a run did not end as it must, or nothing: $$1 name, $$2 the summary's version, $$3 1 where
# it must fail on the record alone, 0 where it must pass. The summary line counts the failed
# checks by kind: CTRL bit 2, ID version, software's totals (which go wrong when bit 2 never
# shows a reset) and other. On release 1.2 the bench's error count must be the first three's
# sum, with none of the fourth.
define eco2_case_judge
judge() { \
	log=$(ECO2_CASE_DIR)/$$1.log; \
	status=$$(cat $(ECO2_CASE_DIR)/$$1.status); \
	summary=$$(grep -E "^RESET_RECORD version $$2: cases [0-9]+, failed [0-9]+ \(CTRL bit 2 [0-9]+, ID version [0-9]+, software totals [0-9]+, other [0-9]+\)$$" $$log | head -n 1); \
	others=$$(grep -iE 'error|fatal|assert' $$log | grep -vE '^ERROR: +[0-9.]+ ns \(sample [0-9]+\) reset record, ' \
		| grep -vE '^ERROR: .*: reset record: [0-9]+ of [0-9]+ cases failed, [0-9]+ errors$$' \
		| grep -vE '^BENCH FAIL: [0-9]+ errors$$' | head -n 3); \
	case $$status in \
		124|137) echo "timed out after $(ECO2_CASE_LIMIT) s"; return ;; \
		127) echo "cannot run: no simulator"; return ;; \
	esac; \
	if [ -z "$$summary" ]; then \
		echo "no summary line of version $$2 (exit status $$status)"; \
		return; \
	fi; \
	read -r cases failed bit version totals other <<< "$$(echo "$$summary" | sed -E 's/.*cases ([0-9]+), failed ([0-9]+) \(CTRL bit 2 ([0-9]+), ID version ([0-9]+), software totals ([0-9]+), other ([0-9]+)\)$$/\1 \2 \3 \4 \5 \6/')"; \
	errors=$$(sed -n 's/^BENCH FAIL: \([0-9]*\) errors$$/\1/p' $$log | tail -n 1); \
	if [ $$3 -eq 1 ]; then \
		if [ $$status -eq 0 ]; then \
			echo "passed (exit status 0)"; \
		elif [ $$other -ne 0 ] || [ -n "$$others" ]; then \
			echo "failed for another reason too: $$other other checks, $$(echo "$$others" | head -n 1)"; \
		elif [ $$bit -eq 0 ] || [ $$version -eq 0 ]; then \
			echo "did not fail on both CTRL bit 2 and the ID version ($$bit and $$version checks)"; \
		elif [ $$totals -eq 0 ]; then \
			echo "software's totals matched although bit 2 never showed a reset"; \
		elif [ "$$errors" != "$$((bit + version + totals))" ]; then \
			echo "failed for another reason too: $${errors:-no} bench errors for $$((bit + version + totals)) failed record checks"; \
		fi; \
	elif [ $$status -ne 0 ] || [ $$failed -ne 0 ] || [ -n "$$others" ] || [ "$$(grep '^BENCH ' $$log | tail -n 1)" != "BENCH PASS" ]; then \
		echo "failed (exit status $$status, $$failed of $$cases cases): $$(grep -m 1 -iE 'error|fatal|assert' $$log)"; \
	fi; \
}
endef

.PHONY: eco2-case
eco2-case:
	@rm -rf $(ECO2_CASE_DIR)
	@mkdir -p $(ECO2_CASE_DIR)
	@for model in $(ECO2_CASE_MODELS); do \
		[ -f $$model ] || { echo "FAIL  eco2-case: cannot run: no model $$model"; exit 1; }; \
	done
	@flow/eco/source.sh $(ECO2_CASE_RELEASE) $(ECO2_CASE_BASE_PATCHES) $(ECO2_CASE_BENCH_PATCH) > $(ECO2_CASE_DIR)/source.log 2>&1 \
		|| { cat $(ECO2_CASE_DIR)/source.log; echo "FAIL  eco2-case: cannot run: $(ECO2_CASE_BENCH_PATCH) does not apply to release 1.2"; exit 1; }
	@flow/eco/source.sh $(ECO2_CASE_ECO) $(ECO2_CASE_BASE_PATCHES) $(ECO2_CASE_RTL_PATCH) $(ECO2_CASE_BENCH_PATCH) >> $(ECO2_CASE_DIR)/source.log 2>&1 \
		|| { cat $(ECO2_CASE_DIR)/source.log; echo "FAIL  eco2-case: cannot run: the ECO's patches do not apply"; exit 1; }
	$(call eco2_case_run,release-1.2,$(ECO2_CASE_RELEASE))
	$(call eco2_case_run,eco2,$(ECO2_CASE_ECO))
	@$(eco2_case_judge); \
	failed=0; \
	reason=$$(judge release-1.2 2 1); \
	if [ -n "$$reason" ]; then \
		echo "FAIL  eco2-case: release 1.2 $$reason, log in $(ECO2_CASE_DIR)/release-1.2.log"; \
		failed=1; \
	fi; \
	reason=$$(judge eco2 3 0); \
	if [ -n "$$reason" ]; then \
		echo "FAIL  eco2-case: ECO 2 $$reason, log in $(ECO2_CASE_DIR)/eco2.log"; \
		failed=1; \
	fi; \
	for name in release-1.2 eco2; do \
		echo "      $$name: $$(grep -m 1 '^RESET_RECORD version ' $(ECO2_CASE_DIR)/$$name.log || echo 'no summary line')"; \
		echo "      $$name: $$(grep -m 1 '^RESET_RECORD software rule: ' $(ECO2_CASE_DIR)/$$name.log || echo 'no software rule line')"; \
	done; \
	grep -h -m 2 ' reset record, ' $(ECO2_CASE_DIR)/release-1.2.log | sed 's/^/      /'; \
	[ $$failed -eq 0 ] || exit 1; \
	echo "PASS  eco2-case: release 1.2 fails on CTRL bit 2 and the ID version alone (with software's totals that follow from them) and ECO 2 passes, logs in $(ECO2_CASE_DIR)"

# The counters' wrap and the epoch count's top bit, which no bench run reaches at its length: the
# wrap test of ECO 2's bench deposits values near the wrap by force and release (tb/olc_deposit.sv,
# which only this run compiles, since the sign-off's netlist runs lack the RTL's names), in the
# four-state simulator on revision 3's RTL. It must pass with its summary line. The bad input is
# the same run on a copy whose partition epoch count loses its top bit (the partition's surviving
# mutant 93), which must fail.
ECO2_WRAP_DIR := build/eco2/wrap
ECO2_WRAP_PLUSARGS := +test=wrap +seed=13
ECO2_WRAP_MUTANT_FILE := rtl/partition/olc_coef_fetch.sv
ECO2_WRAP_MUTANT_SED := s/epoch <= s3_restart ? '0 : epoch + 16'd1;/epoch <= s3_restart ? '0 : {1'b0, epoch[14:0]} + 16'd1;/

# $(1) name, $(2) copy
define eco2_wrap_run
	@inputs=$$(python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(" ".join(design["files"] + design["bench"]["files"]))' $(2)/designs/fantail_olc.json) \
		|| { echo "FAIL  eco2-wrap: cannot run: no design description in $(2)"; exit 1; }; \
	[ -f $(2)/tb/olc_deposit.sv ] || { echo "FAIL  eco2-wrap: cannot run: no $(2)/tb/olc_deposit.sv"; exit 1; }; \
	status=0; \
	tools/sim.sh run --top fantail_olc_tb --define FUNCTIONAL --gate --limit $(ECO2_CASE_LIMIT) \
		--threads $(ECO2_CASE_THREADS) $(ECO2_CASE_MODELS) $$inputs $(2)/tb/olc_deposit.sv $(ECO2_WRAP_PLUSARGS) \
		> $(ECO2_WRAP_DIR)/$(1).log 2>&1 || status=$$?; \
	echo $$status > $(ECO2_WRAP_DIR)/$(1).status
endef

.PHONY: eco2-wrap eco2-wrap-bad
eco2-wrap: eco2-source
	@rm -rf $(ECO2_WRAP_DIR)/good.log $(ECO2_WRAP_DIR)/good.status
	@mkdir -p $(ECO2_WRAP_DIR)
	$(call eco2_wrap_run,good,$(ECO2_SOURCE))
	@status=$$(cat $(ECO2_WRAP_DIR)/good.status); log=$(ECO2_WRAP_DIR)/good.log; \
	summary=$$(grep -m 1 -E '^WRAP: DROPPED [0-9a-f]+ to [0-9a-f]+, accounted ([0-9]+) of \1; MISSED [0-9a-f]+ to [0-9a-f]+, accounted ([0-9]+) of \2; epoch [0-9a-f]+ to [0-9a-f]+$$' $$log); \
	case $$status in 124|137) echo "FAIL  eco2-wrap: cannot run: timed out after $(ECO2_CASE_LIMIT) s"; exit 1 ;; 127) echo "FAIL  eco2-wrap: cannot run: no simulator"; exit 1 ;; esac; \
	if [ $$status -ne 0 ] || [ -z "$$summary" ] || [ "$$(grep '^BENCH ' $$log | tail -n 1)" != "BENCH PASS" ]; then \
		echo "FAIL  eco2-wrap: exit status $$status, $$(grep -m 1 -iE 'error|fatal' $$log || echo 'no wrap summary'), log in $$log"; exit 1; \
	fi; \
	echo "      $$summary"; \
	echo "PASS  eco2-wrap: counters wrap from 65,535 to 0 and the epoch count's top bit flips as the rules say, log in $$log"

eco2-wrap-bad: eco2-source
	@rm -rf $(ECO2_WRAP_DIR)/mutant $(ECO2_WRAP_DIR)/bad.log $(ECO2_WRAP_DIR)/bad.status
	@mkdir -p $(ECO2_WRAP_DIR)
	@cp -r $(ECO2_SOURCE) $(ECO2_WRAP_DIR)/mutant
	@python3 -c 'import json, sys; \
		path = sys.argv[1]; src = sys.argv[2].rstrip("/") + "/"; dst = sys.argv[3].rstrip("/") + "/"; \
		design = json.load(open(path)); \
		swap = lambda f: dst + f[len(src):] if f.startswith(src) else f; \
		design["files"] = [swap(f) for f in design["files"]]; design["bench"]["files"] = [swap(f) for f in design["bench"]["files"]]; \
		json.dump(design, open(path, "w"), indent=2)' $(ECO2_WRAP_DIR)/mutant/designs/fantail_olc.json $(ECO2_SOURCE) $(ECO2_WRAP_DIR)/mutant
	@sed -i "$(ECO2_WRAP_MUTANT_SED)" $(ECO2_WRAP_DIR)/mutant/$(ECO2_WRAP_MUTANT_FILE)
	@cmp -s $(ECO2_SOURCE)/$(ECO2_WRAP_MUTANT_FILE) $(ECO2_WRAP_DIR)/mutant/$(ECO2_WRAP_MUTANT_FILE) \
		&& { echo "FAIL  eco2-wrap-bad: cannot run: the mutant's line is not in $(ECO2_WRAP_MUTANT_FILE)"; exit 1; } || true
	$(call eco2_wrap_run,bad,$(ECO2_WRAP_DIR)/mutant)
	@status=$$(cat $(ECO2_WRAP_DIR)/bad.status); log=$(ECO2_WRAP_DIR)/bad.log; \
	case $$status in 124|137) echo "FAIL  eco2-wrap-bad: cannot run: timed out"; exit 1 ;; 127) echo "FAIL  eco2-wrap-bad: cannot run: no simulator"; exit 1 ;; esac; \
	if [ $$status -eq 0 ] || [ "$$(grep '^BENCH ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
		echo "FAIL  eco2-wrap-bad: the wrap test passed on the mutant, log in $$log"; exit 1; \
	fi; \
	grep -m 2 -E '^ERROR' $$log | sed 's/^/      /'; \
	echo "PASS  eco2-wrap-bad: the wrap test fails on the partition's mutant 93, log in $$log"
