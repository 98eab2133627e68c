# Drain cases A and B of the 150 MHz review (finding R1) and the word order of the dump queue alone,
# revision 4 on the kit's SRAM model against revision 5 on the kit's model and on a model whose
# word arrives an edge after the read
#
# make f150-queue          every run, table in build/f150/queue/queue.txt
# make f150-queue-bad      wrong edits of the queue, each of which must end in a data mismatch
# make f150-queue-record   that table into runs/

QUEUE_DIR := build/f150/queue
QUEUE_LIMIT ?= 300
QUEUE_SEED ?= 1
QUEUE_JOBS ?= 2
QUEUE_THREADS ?= 2
# The command that the table's first line names
QUEUE_COMMAND ?= make f150-queue$(if $(filter command line,$(origin QUEUE_SEED)), QUEUE_SEED=$(QUEUE_SEED))

QUEUE_KIT_MODELS = $(foreach name,core_behavioral_bm_bist 512x64_c2_bm_bist,$(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(name).v)
QUEUE_OPTIONS = --copy eco3=$(ECO3_SOURCE) --copy f150=$(F150_SOURCE) --sim "tools/sim.sh run" --kit "$(QUEUE_KIT_MODELS)" \
	--seed $(QUEUE_SEED) --limit $(QUEUE_LIMIT) --jobs $(QUEUE_JOBS) --threads $(QUEUE_THREADS)

.PHONY: f150-queue f150-queue-bad f150-queue-record
f150-queue: eco3-source f150-source
	@mkdir -p $(QUEUE_DIR)
	@python3 f150/queue/dump_queue.py --out $(QUEUE_DIR) $(QUEUE_OPTIONS) --run eco3:kit --run f150:kit --run f150:late \
		--command "$(QUEUE_COMMAND)"

f150-queue-bad: eco3-source f150-source
	@mkdir -p $(QUEUE_DIR)/bad
	@python3 f150/queue/dump_queue.py --out $(QUEUE_DIR)/bad $(QUEUE_OPTIONS) --bad --command "make f150-queue-bad"

f150-queue-record:
	@[ -f $(QUEUE_DIR)/queue.txt ] || { echo "FAIL  f150-queue-record: no $(QUEUE_DIR)/queue.txt from a passing make f150-queue"; exit 1; }
	cp $(QUEUE_DIR)/queue.txt runs/f150_queue.txt
