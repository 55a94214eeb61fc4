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
include flow/spare.mk

.PHONY: ci bench early-top lock signoff handoff top-signoff

# FUNCTION
bench:
	signoff run signoff/dca_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD_DIR)/signoff/ci_bench

lock:
	signoff lock

# CONTINUOUS INTEGRATION
# Each step is a make target; scripts/run_steps.sh runs them all and prints the count.
CI_STEPS := bench check-cases bank-ci top-early

ci:
	bash scripts/run_steps.sh $(CI_STEPS)

# SIGN-OFF OF EVERY LEVEL
# Rebuilds both levels from the RTL to GDS and their views, puts the spare cells into both routed
# databases, and signs off both levels with spare cells, the partition first, with the project's own
# checks on those layouts. Every step runs, and the count of failed steps is the next work. The
# top's whole run needs most of the machine's memory, so it runs alone.
SIGNOFF_STEPS := bank-gds bank-views top-gds top-views \
	bank-spare-gds bank-spare-views bank-spare-lef-check bank-spare-grid-check bank-spare-floorplan-check \
	bank-spare-scan-sim bank-spare-signoff \
	top-spare-gds top-spare-views top-spare-lef-check top-spare-grid-check top-spare-scan-check \
	top-spare-scan-sim top-spare-signoff $(addprefix spare-,$(SPARE_LEVEL_CHECKS))

signoff:
	bash scripts/run_steps.sh $(SIGNOFF_STEPS)

top-signoff: $(TOP_FINAL_DEF) $(TOP_FINAL_GDS) $(BANK_VIEWS)
	cd $(PROJECT_DIR) && signoff run signoff/dca_top.toml -j $(TOP_SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(BUILD_DIR)/signoff/dca_top
TOP_SIGNOFF_CORES ?= 10
# SIGNOFF_ARGS passes the release bars and the record to both levels' runs (--release --record).
SIGNOFF_ARGS ?=

# HAND-OFF VIEWS
include flow/handoff.mk
