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
include eco/eco.mk
include eco/views.mk
include eco/bench.mk
include tools/eco_equiv.mk

.PHONY: ci bench benches early-top lock signoff handoff top-signoff

# FUNCTION
bench:
	signoff run signoff/dca_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD_DIR)/signoff/ci_bench

lock:
	signoff lock

# CONTINUOUS INTEGRATION
# Each step is a make target; scripts/run_steps.sh runs them all and prints the count.
CI_STEPS := benches check-cases bank-ci top-early

# The release 1.1 bench and the patched one build their simulations one core each, so they run side
# by side.
benches:
	$(MAKE) --no-print-directory -j2 bench eco-bench

ci:
	bash scripts/run_steps.sh $(CI_STEPS)

# SIGN-OFF OF EVERY LEVEL
# Rebuilds both levels to GDS and their views, runs the sign-off command on the partition and then
# the top, and the project's own checks across the levels. Then the ECO of release 1.2 is applied to
# the routed top and signed off with the same checks. Every step runs, and the count of failed steps
# is the next work. The top's whole run needs most of the machine's memory, so it runs alone.
# Release 1.1 alone is 'make signoff SIGNOFF_STEPS="$(SIGNOFF_STEPS_1_1)"'.
SIGNOFF_STEPS_1_1 := bank-gds bank-views bank-scan-sim bank-signoff top-gds top-views top-scan-sim top-signoff \
	vt-all cells-all no-256x128 channels-all flat-timing clock-skew four-state
SIGNOFF_STEPS ?= $(SIGNOFF_STEPS_1_1) \
	eco-gds eco-views eco-lef-check eco-rtl-equiv eco-scan-sim eco-signoff $(addprefix eco-,$(ECO_LEVEL_CHECKS))

signoff:
	bash scripts/run_steps.sh $(SIGNOFF_STEPS)

top-signoff: $(TOP_FINAL_DEF) $(TOP_FINAL_GDS) $(BANK_VIEWS)
	cd $(PROJECT_DIR) && signoff run signoff/dca_top.toml -j $(TOP_SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(BUILD_DIR)/signoff/dca_top
TOP_SIGNOFF_CORES ?= 10
# SIGNOFF_ARGS passes the release bars and the record to both levels' runs (--release --record).
SIGNOFF_ARGS ?=

# HAND-OFF VIEWS
include flow/handoff.mk
