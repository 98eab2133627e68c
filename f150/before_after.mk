# Before-and-after table of release 2.0 against release 1.5, and the path classes of release 1.5's
# final databases that it compares with
#
# make f150-classes-1.5 BEFORE_BUILD=...                  path classes of release 1.5's levels at 8 ns
# make before-after-f150 BEFORE_BUILD=... AFTER_BUILD=...  the table

F150_CLASSES_BEFORE_DIR = build/f150/classes_1.5

# flow/f150/path_classes.tcl on the partition's and the ECO 3 top's final databases of a make
# signoff-1.5 run (BEFORE_BUILD), with the 125 MHz functional constraints and that run's partition
# views, over every endpoint within 10 ns as on the 150 MHz levels. Each level runs in a make of its
# own, so that TOP, MACROS and the views come from its level.mk. Beside each table, source.txt
# names the database and constraints with their sha256, which the table checks.
.PHONY: f150-classes-1.5 f150-classes-1.5-level
f150-classes-1.5:
	@test -n "$(BEFORE_BUILD)" || { echo "FAIL  f150-classes-1.5: cannot run: set BEFORE_BUILD"; exit 1; }
	@$(MAKE) -s --no-print-directory f150-classes-1.5-level LEVEL=olc_partition_lp CLASSES_DATABASE=19_final.odb \
		CLASSES_SDC=constraints/olc_partition_func.sdc THREADS=$(THREADS)
	@$(MAKE) -s --no-print-directory f150-classes-1.5-level LEVEL=fantail_olc_eco3 CLASSES_DATABASE=03_change.odb \
		CLASSES_SDC=constraints/fantail_olc_func.sdc THREADS=$(THREADS)

# The partition views in the levels' make files are the checkout's build/; the run's own are taken
classes_views = $(patsubst build/%,$(BEFORE_BUILD)/%,$(1))

f150-classes-1.5-level:
	@database=$(BEFORE_BUILD)/$(LEVEL)/$(CLASSES_DATABASE); \
	out=$(F150_CLASSES_BEFORE_DIR)/$(LEVEL); \
	echo "[f150-classes-1.5] $(LEVEL) from $$database"; \
	for file in $$database $(CLASSES_SDC) $(call classes_views,$(BLOCK_VIEWS)); do \
		[ -f $$file ] || { echo "FAIL  f150-classes-1.5 $(LEVEL): cannot run: no file $$file"; exit 1; }; \
	done; \
	rm -rf $$out; \
	mkdir -p $$out/reports; \
	if ! BUILD_DIR=$$out STAGE=final_classes STAGE_INPUT=$$database STAGE_OUTPUT=$$out/reports/final_classes.txt \
		SDC=$(CLASSES_SDC) PATH_CLASS_WINDOW=10.0 BLOCK_LEFS="$(call classes_views,$(BLOCK_LEFS))" \
		BLOCK_LIBS_SLOW="$(call classes_views,$(BLOCK_LIBS_SLOW))" BLOCK_LIBS_FAST="$(call classes_views,$(BLOCK_LIBS_FAST))" \
		BLOCK_LIBS_TYP="$(call classes_views,$(BLOCK_LIBS_TYP))" \
		$(PNR_RUN) flow/f150/path_classes.tcl > $$out/final_classes.log 2>&1; then \
		tail -n 20 $$out/final_classes.log; \
		echo "FAIL  f150-classes-1.5 $(LEVEL): the path classes did not run, log in $$out/final_classes.log"; \
		rm -f $$out/reports/final_classes.txt; \
		exit 1; \
	fi; \
	[ -s $$out/reports/final_classes.txt ] || { echo "FAIL  f150-classes-1.5 $(LEVEL): no table written"; exit 1; }; \
	{ \
		echo "level $(LEVEL)"; \
		echo "database $$database $$(sha256sum < $$database | cut -d' ' -f1)"; \
		echo "constraints $(CLASSES_SDC) $$(sha256sum < $(CLASSES_SDC) | cut -d' ' -f1)"; \
		echo "window 10.0"; \
		echo "run make f150-classes-1.5 BEFORE_BUILD=$(BEFORE_BUILD), $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	} > $$out/source.txt; \
	echo "PASS  f150-classes-1.5 $(LEVEL): $$out/reports/final_classes.txt"

# The table from a make signoff-1.5 run (BEFORE_BUILD) and a make signoff run (AFTER_BUILD). The
# 125 MHz power of the 150 MHz layouts comes from make f150-power-125 (AFTER_AT125, by default
# AFTER_BUILD/signoff-at125), release 1.5's path classes from make f150-classes-1.5 (BEFORE_CLASSES)
# and the latencies from make f150-latency (LATENCY_TABLE, by default
# AFTER_BUILD/f150/latency/latency.txt; runs/f150_latency.txt is its record). Each other input can be
# named apart (BEFORE_CHECKS_LOG, AFTER_CHECK_DIR and so on).
.PHONY: before-after-f150
before-after-f150:
	@test -n "$(BEFORE_BUILD)" -a -n "$(AFTER_BUILD)" || { echo "FAIL  before-after-f150: set BEFORE_BUILD and AFTER_BUILD"; exit 1; }
	@python3 flow/f150/before_after.py $(BEFORE_BUILD) $(AFTER_BUILD) \
		$(if $(BEFORE_CHECKS_LOG),--before-checks-log $(BEFORE_CHECKS_LOG)) \
		$(if $(BEFORE_CHECK_DIR),--before-check-dir $(BEFORE_CHECK_DIR)) \
		$(if $(BEFORE_CLASSES),--before-classes $(BEFORE_CLASSES)) \
		$(if $(AFTER_CHECKS_LOG),--after-checks-log $(AFTER_CHECKS_LOG)) \
		$(if $(AFTER_CHECK_DIR),--after-check-dir $(AFTER_CHECK_DIR)) \
		$(if $(AFTER_CLASSES),--after-classes $(AFTER_CLASSES)) \
		$(if $(AFTER_AT125),--after-at125 $(AFTER_AT125)) \
		$(if $(LATENCY_TABLE),--latency $(LATENCY_TABLE))
