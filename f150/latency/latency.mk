# Latencies at the ports of revision 4 (ECO 3's copy) and revision 5 (the 150 MHz copy), each at the
# clock periods of its own design description, for the interface's comparison of the two grades, and
# the dump stream's drain with dump_tready random at 80% and 95%
#
# make f150-latency          every run on both copies, table in build/f150/latency/latency.txt
# make f150-latency-record   that table into runs/

LATENCY_DIR := build/f150/latency
LATENCY_LIMIT ?= 600
LATENCY_SEED ?= 1
# Two runs at a time of two threads each
LATENCY_JOBS ?= 2
LATENCY_THREADS ?= 2
# The command that the table's first line names
LATENCY_COMMAND ?= make f150-latency$(if $(filter command line,$(origin LATENCY_SEED)), LATENCY_SEED=$(LATENCY_SEED))

# Kit models: SRAMs, and the cells for the clock gates
LATENCY_MODELS = $(foreach name,core_behavioral_bm_bist 256x64_c2_bm_bist 256x32_c2_bm_bist 512x64_c2_bm_bist,\
	$(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(name).v) \
	$(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: f150-latency f150-latency-record
f150-latency: eco3-source f150-source
	@mkdir -p $(LATENCY_DIR)
	@python3 f150/latency/latency.py --out $(LATENCY_DIR) --copy eco3=$(ECO3_SOURCE) --copy f150=$(F150_SOURCE) \
		--sim "tools/sim.sh run" --models "$(LATENCY_MODELS)" --seed $(LATENCY_SEED) --limit $(LATENCY_LIMIT) \
		--jobs $(LATENCY_JOBS) --threads $(LATENCY_THREADS) --command "$(LATENCY_COMMAND)"

f150-latency-record:
	@[ -f $(LATENCY_DIR)/latency.txt ] || { echo "FAIL  f150-latency-record: no $(LATENCY_DIR)/latency.txt from a passing make f150-latency"; exit 1; }
	cp $(LATENCY_DIR)/latency.txt runs/f150_latency.txt
