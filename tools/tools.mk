# Tools for each step

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
PICTURE_TOOL := openroad

SYNTH_SCRIPT := tools/synth.tcl
HOOK_DIR := tools/hooks

# Synthesis: a Tcl script, its inputs in the environment
SYNTH_RUN = $(SYNTH_TOOL)
SYNTH_EFFORT ?= medium

# Layout: OpenROAD's commands, one script per stage
PNR_RUN = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# The router's database is not readable by OpenROAD, so pictures start from DEF
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# Tools that a build needs on PATH
TOOLS_NEEDED := $(SYNTH_TOOL) $(PNR_TOOL) $(PICTURE_TOOL)
.PHONY: check-tools
check-tools:
	@for tool in $(TOOLS_NEEDED); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; echo "found $$tool"; done
