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

# THE BENCH ON THE UNMENDED RTL
# The tests of the repairs made after UNMENDED_COMMIT must each fail on that commit's RTL. They run
# inside the bench's twelve runs, and here each alone. The RTL is taken from the repository's history
# into build/, so this target needs a clone with its history and stays out of CI.
UNMENDED_COMMIT := 41244d0
UNMENDED_RUNS := mask_close:12 h2d_order:13 read_accept:14 burst_error:15 errlog_order:16
UNMENDED_DIR := $(BUILD_DIR)/unmended
.PHONY: bench-unmended
bench-unmended:
	rm -rf $(UNMENDED_DIR) && mkdir -p $(UNMENDED_DIR)/rtl
	for file in $$(git -C $(PROJECT_DIR) ls-tree --name-only $(UNMENDED_COMMIT) rtl/); do \
	    git -C $(PROJECT_DIR) show $(UNMENDED_COMMIT):$$file > $(UNMENDED_DIR)/$$file || exit 1; \
	done
	$(PYTHON) -c "import json; \
	    design = json.load(open('$(PROJECT_DIR)/design.json')); \
	    design['files'] = ['$(patsubst $(PROJECT_DIR)/%,%,$(UNMENDED_DIR))/' + name for name in design['files']]; \
	    design['bench']['plusargs'] = ['+test=%s +seed=%s' % tuple(run.split(':')) for run in '$(UNMENDED_RUNS)'.split()]; \
	    json.dump(design, open('$(UNMENDED_DIR)/design.json', 'w'), indent=2)"
	sed -e 's|^design = .*|design = "$(patsubst $(PROJECT_DIR)/%,%,$(UNMENDED_DIR))/design.json"|' \
	    $(PROJECT_DIR)/signoff/dca_top.toml > $(UNMENDED_DIR)/dca_top.toml
	cd $(PROJECT_DIR) && signoff run $(patsubst $(PROJECT_DIR)/%,%,$(UNMENDED_DIR))/dca_top.toml --only design,bench \
	    -j $(SIGNOFF_CORES) --out $(BUILD_DIR)/signoff/unmended > $(UNMENDED_DIR)/signoff.log 2>&1; \
	    grep -E "^(PASS|FAIL|ERROR) " $(UNMENDED_DIR)/signoff.log
	$(PYTHON) $(PROJECT_DIR)/scripts/bench_verdicts.py --logs $(BUILD_DIR)/signoff/unmended/bench \
	    --design $(UNMENDED_DIR)/design.json --fail $(foreach run,$(UNMENDED_RUNS),$(firstword $(subst :, ,$(run))))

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
