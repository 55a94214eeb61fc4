PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR := $(PROJECT_DIR)/build
SHELL := /bin/bash
FLOW_THREADS ?= 8
SIGNOFF_CORES ?= 12

include tools/tools.mk
include flow/flow.mk
include flow/top.mk
include flow/levels.mk
include model/model.mk

.PHONY: ci bench early-top lock

# FUNCTION
bench:
	signoff run signoff/dca_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out $(BUILD_DIR)/signoff/ci_bench

lock:
	signoff lock

# CONTINUOUS INTEGRATION
# Each step is a make target; scripts/run_steps.sh runs them all and prints the count.
CI_STEPS := bench bank-ci top-early

ci:
	bash scripts/run_steps.sh $(CI_STEPS)
