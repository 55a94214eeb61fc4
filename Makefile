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
include flow/spare.mk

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
# Rebuilds both levels of release 1.1 to GDS and their views, applies the ECO of release 1.2 to the
# routed top, and puts the spare cells of release 1.3 into the partition of 1.1 and the top of 1.2.
# The sign-off command then runs on both levels of 1.3, the partition first, with the project's own
# checks on the 1.3 layouts. Every step runs, and the count of failed steps is the next work. The
# top's whole run needs most of the machine's memory, so it runs alone.
# An earlier release is signed off by its own list: make signoff SIGNOFF_STEPS="$(SIGNOFF_STEPS_1_1)"
# or "$(SIGNOFF_STEPS_1_2)", as the README gives them in full.
SIGNOFF_STEPS_1_1 := bank-gds bank-views bank-scan-sim bank-signoff top-gds top-views top-scan-sim top-signoff \
	vt-all cells-all no-256x128 channels-all flat-timing clock-skew four-state
SIGNOFF_STEPS_1_2 := $(SIGNOFF_STEPS_1_1) \
	eco-gds eco-views eco-lef-check eco-rtl-equiv eco-scan-sim eco-signoff $(addprefix eco-,$(ECO_LEVEL_CHECKS))
SIGNOFF_STEPS_1_3 := bank-gds bank-views top-gds top-views eco-gds eco-views \
	bank-spare-gds bank-spare-views bank-spare-lef-check bank-spare-grid-check bank-spare-floorplan-check \
	bank-spare-scan-sim bank-spare-signoff \
	top-spare-gds top-spare-views top-spare-lef-check top-spare-grid-check top-spare-scan-check \
	top-spare-scan-sim top-spare-signoff $(addprefix spare-,$(SPARE_LEVEL_CHECKS))
SIGNOFF_STEPS ?= $(SIGNOFF_STEPS_1_3)

signoff:
	bash scripts/run_steps.sh $(SIGNOFF_STEPS)

top-signoff: $(TOP_FINAL_DEF) $(TOP_FINAL_GDS) $(BANK_VIEWS)
	cd $(PROJECT_DIR) && signoff run signoff/dca_top.toml -j $(TOP_SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(BUILD_DIR)/signoff/dca_top
TOP_SIGNOFF_CORES ?= 10
# SIGNOFF_ARGS passes the release bars and the record to both levels' runs (--release --record).
SIGNOFF_ARGS ?=

# HAND-OFF VIEWS
include flow/handoff.mk
