PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR := $(PROJECT_DIR)/build
SHELL := /bin/bash
FLOW_THREADS ?= 8
SIGNOFF_CORES ?= 12

include tools/tools.mk
include flow/flow.mk
include flow/top.mk
include flow/levels.mk
include flow/scan.mk
include model/model.mk

.PHONY: ci bench early-top lock signoff handoff top-signoff

# FUNCTION
bench:
	signoff run signoff/dca_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD_DIR)/signoff/ci_bench

lock:
	signoff lock

# CONTINUOUS INTEGRATION
# Each step is a make target; scripts/run_steps.sh runs them all and prints the count.
CI_STEPS := bench bank-ci top-early

ci:
	bash scripts/run_steps.sh $(CI_STEPS)

# SIGN-OFF OF EVERY LEVEL
# Rebuilds both levels to GDS and their views, runs the sign-off command on the partition and then
# the top, and the project's own checks across the levels. Every step runs, and the count of failed
# steps is the next work. The top's whole run needs most of the machine's memory, so it runs alone.
SIGNOFF_STEPS := bank-gds bank-views bank-scan-sim bank-signoff top-gds top-views top-scan-sim top-signoff \
	vt-all cells-all no-256x128 channels-all flat-timing clock-skew four-state

signoff:
	bash scripts/run_steps.sh $(SIGNOFF_STEPS)

top-signoff: $(TOP_FINAL_DEF) $(TOP_FINAL_GDS) $(BANK_VIEWS)
	cd $(PROJECT_DIR) && signoff run signoff/dca_top.toml -j $(TOP_SIGNOFF_CORES) --out $(BUILD_DIR)/signoff/dca_top
TOP_SIGNOFF_CORES ?= 2

# HAND-OFF VIEWS
# What chip integration takes of the block: GDS, LEF, Liberty and SPEF at the slow and fast
# corners, the netlist and the constraints of each mode.
HANDOFF_DIR := $(BUILD_DIR)/handoff/dca_top
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/,dca_top.gds dca_top.lef dca_top.v dca_top_SS.lib dca_top_FF.lib \
	dca_top_SS.spef dca_top_FF.spef dca_top.func.sdc dca_top.shift.sdc)

handoff: $(HANDOFF_FILES)
$(HANDOFF_DIR)/dca_top.gds: $(TOP_FINAL_GDS)
	mkdir -p $(dir $@) && cp $< $@
$(HANDOFF_DIR)/dca_top.%.sdc: $(PROJECT_DIR)/constraints/dca_top.%.sdc
	mkdir -p $(dir $@) && cp $< $@
$(HANDOFF_DIR)/%: $(TOP_VIEWS_DIR)/%
	mkdir -p $(dir $@) && cp $< $@
$(addprefix $(TOP_VIEWS_DIR)/,dca_top.lef dca_top.v dca_top_SS.lib dca_top_FF.lib dca_top_SS.spef dca_top_FF.spef): $(TOP_VIEWS)
