# Clock-gate activity of the low-power RTL: the bench's workload run on build/lp/src, unchanged but
# for lp/gate_activity.sv bound into every clock gate, judged by lp/gate_activity.py against the
# bounds of lp/gate_activity.tsv. A gate whose enable is stuck at 1 only costs power, which the
# bench cannot see.
#
# make lp-gate-activity        the workload run, judged
# make lp-gate-activity-bad    the same on a copy whose high-part gate is always open, which must fail
# make lp-gate-activity-count [LP_GATE_COUNT_TEST=long_epoch]   the shares of another bench run, not judged
#
# Another copy of the sources, such as the 150 MHz one, is run from LP_GATE_SOURCE (made by the
# target LP_GATE_SOURCE_TARGET) into LP_GATE_DIR. LP_GATE_PERIOD=design adds +period_ns= of the
# description's first clock, as the sign-off's bench runs do; by default the bench keeps its own.

LP_GATE_SOURCE ?= $(LP_SOURCE)
LP_GATE_SOURCE_TARGET ?= lp-source
LP_GATE_DIR ?= build/lp/gate_activity
LP_GATE_PERIOD ?=
LP_GATE_TABLE := lp/gate_activity.tsv
LP_GATE_LIMIT ?= 1800
LP_GATE_THREADS ?= 4
LP_GATE_COUNT_TEST ?= long_epoch
LP_GATE_MUTANT = $(LP_GATE_DIR)/mutant
LP_GATE_MUTANT_FILE := rtl/partition/olc_correlator.sv
LP_GATE_MUTANT_SED := s/\.enable(high_load),/.enable(1'b1),/
LP_GATE_MUTANT_GATE := u_correlator.u_high_gate

# Kit models: SRAMs, and the cells for the clock gates
LP_GATE_MODELS = $(foreach name,core_behavioral_bm_bist 256x64_c2_bm_bist 256x32_c2_bm_bist 512x64_c2_bm_bist,\
	$(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(name).v) \
	$(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# Design and bench files of the copy's top description and the plusargs of one of its runs, exactly
# as listed there, with the first clock's period where LP_GATE_PERIOD is design; a third and fourth
# argument move the files to another copy
LP_GATE_INPUTS = LP_GATE_PERIOD=$(LP_GATE_PERIOD) python3 -c 'import json, os, sys; \
	design = json.load(open(sys.argv[1] + "/designs/fantail_olc.json")); \
	runs = [run for run in design["bench"]["plusargs"] if "+test=" + sys.argv[2] in run.split()]; \
	len(runs) == 1 or sys.exit(sys.argv[1] + " lists " + str(len(runs)) + " runs of test " + sys.argv[2]); \
	move = lambda path: sys.argv[4] + path[len(sys.argv[3]):] if len(sys.argv) > 4 and path.startswith(sys.argv[3] + "/") else path; \
	choice = os.environ["LP_GATE_PERIOD"]; \
	choice in ("", "design") or sys.exit("LP_GATE_PERIOD is " + choice + ", not design or empty"); \
	clock = (design.get("clocks") or [{}])[0]; \
	period = clock.get("period_ns") if choice else None; \
	not choice or (clock.get("port") == "smp_clk" and isinstance(period, (int, float)) and period > 0) \
		or sys.exit(sys.argv[1] + " names no period of smp_clk as its first clock"); \
	print(" ".join([move(path) for path in design["files"] + design["bench"]["files"]] + runs[0].split() \
		+ (["+period_ns=" + str(period)] if period else [])))'

# One run with the counters bound in: $(1) name, $(2) test, $(3) target, $(4) copy of the sources;
# the exit status and wall time go beside the log
define lp_gate_run
	@for model in $(LP_GATE_MODELS); do \
		[ -f $$model ] || { echo "FAIL  $(3): cannot run: no model $$model"; exit 1; }; \
	done
	@inputs=$$($(LP_GATE_INPUTS) $(LP_GATE_SOURCE) $(2) $(LP_GATE_SOURCE) $(4)) \
		|| { echo "FAIL  $(3): cannot run: no single $(2) run in $(LP_GATE_SOURCE)/designs/fantail_olc.json"; exit 1; }; \
	echo "      $(1): $$(echo $$inputs | grep -o '+test=.*')"; \
	start=$$(date +%s); \
	status=0; \
	tools/sim.sh run --top fantail_olc_tb --define FUNCTIONAL --gate --limit $(LP_GATE_LIMIT) \
		--threads $(LP_GATE_THREADS) $(LP_GATE_MODELS) $$inputs lp/gate_activity.sv > $(LP_GATE_DIR)/$(1).log 2>&1 || status=$$?; \
	echo $$status > $(LP_GATE_DIR)/$(1).status; \
	echo $$(( $$(date +%s) - start )) > $(LP_GATE_DIR)/$(1).seconds
endef

# The run must end with the bench's pass: $$1 name, $$2 target
define lp_gate_bench
bench() { \
	log=$(LP_GATE_DIR)/$$1.log; \
	status=$$(cat $(LP_GATE_DIR)/$$1.status); \
	case $$status in \
		124|137) echo "FAIL  $$2: cannot run: timed out after $(LP_GATE_LIMIT) s, log in $$log"; return 1 ;; \
		127) echo "FAIL  $$2: cannot run: no simulator"; return 1 ;; \
	esac; \
	if [ $$status -ne 0 ] || [ "$$(grep '^BENCH ' $$log | tail -n 1)" != "BENCH PASS" ]; then \
		echo "FAIL  $$2: cannot run: the bench run failed (exit status $$status): $$(grep -m 1 -iE 'error|fatal' $$log || echo 'no BENCH PASS'), log in $$log"; \
		return 1; \
	fi; \
	echo "      $$1: bench passed in $$(cat $(LP_GATE_DIR)/$$1.seconds) s of wall time, log in $$log"; \
}
endef

.PHONY: lp-gate-activity lp-gate-activity-bad lp-gate-activity-count
lp-gate-activity: $(LP_GATE_SOURCE_TARGET)
	@mkdir -p $(LP_GATE_DIR)
	@rm -f $(LP_GATE_DIR)/workload.*
	$(call lp_gate_run,workload,workload,lp-gate-activity)
	@$(lp_gate_bench); \
	bench workload lp-gate-activity; \
	python3 lp/gate_activity.py $(LP_GATE_DIR)/workload.log $(LP_GATE_TABLE) --shares $(LP_GATE_DIR)/workload.shares.tsv \
		| tee $(LP_GATE_DIR)/workload.txt

# The high-part gate of every channel opened in each cycle. The bench still passes, since the high
# parts load the same values, and the judge must fail on that gate alone.
lp-gate-activity-bad: $(LP_GATE_SOURCE_TARGET)
	@mkdir -p $(LP_GATE_DIR)
	@rm -rf $(LP_GATE_MUTANT) $(LP_GATE_DIR)/mutant.*
	@cp -r $(LP_GATE_SOURCE) $(LP_GATE_MUTANT)
	@sed -i "$(LP_GATE_MUTANT_SED)" $(LP_GATE_MUTANT)/$(LP_GATE_MUTANT_FILE)
	@! cmp -s $(LP_GATE_SOURCE)/$(LP_GATE_MUTANT_FILE) $(LP_GATE_MUTANT)/$(LP_GATE_MUTANT_FILE) \
		|| { echo "FAIL  lp-gate-activity-bad: cannot run: the high-part gate's enable is not in $(LP_GATE_MUTANT_FILE)"; exit 1; }
	$(call lp_gate_run,mutant,workload,lp-gate-activity-bad,$(LP_GATE_MUTANT))
	@$(lp_gate_bench); \
	bench mutant lp-gate-activity-bad; \
	result=$(LP_GATE_DIR)/mutant.txt; \
	if python3 lp/gate_activity.py $(LP_GATE_DIR)/mutant.log $(LP_GATE_TABLE) --shares $(LP_GATE_DIR)/mutant.shares.tsv > $$result; then \
		cat $$result; \
		echo "FAIL  lp-gate-activity-bad: the judge passed the mutant, whose high-part gates are always open"; \
		exit 1; \
	fi; \
	named=$$(grep -c '^FAIL .*\.$(subst .,\.,$(LP_GATE_MUTANT_GATE)): ' $$result || true); \
	others=$$(grep '^FAIL ' $$result | grep -v '\.$(subst .,\.,$(LP_GATE_MUTANT_GATE)): ' || true); \
	if [ $$named -eq 0 ] || [ -n "$$others" ]; then \
		cat $$result; \
		echo "FAIL  lp-gate-activity-bad: the judge did not fail on $(LP_GATE_MUTANT_GATE) alone"; \
		exit 1; \
	fi; \
	grep -m 2 '^FAIL ' $$result | sed 's/^/      /'; \
	echo "PASS  lp-gate-activity-bad: the judge fails on $$named instances of $(LP_GATE_MUTANT_GATE) and on no other gate, while the bench passes, result in $$result"

lp-gate-activity-count: $(LP_GATE_SOURCE_TARGET)
	@mkdir -p $(LP_GATE_DIR)
	@rm -f $(LP_GATE_DIR)/$(LP_GATE_COUNT_TEST).*
	$(call lp_gate_run,$(LP_GATE_COUNT_TEST),$(LP_GATE_COUNT_TEST),lp-gate-activity-count)
	@$(lp_gate_bench); \
	bench $(LP_GATE_COUNT_TEST) lp-gate-activity-count; \
	python3 lp/gate_activity.py $(LP_GATE_DIR)/$(LP_GATE_COUNT_TEST).log $(LP_GATE_TABLE) --no-bounds \
		--shares $(LP_GATE_DIR)/$(LP_GATE_COUNT_TEST).shares.tsv | tee $(LP_GATE_DIR)/$(LP_GATE_COUNT_TEST).txt
