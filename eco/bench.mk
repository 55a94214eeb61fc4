.PHONY: eco-bench eco-bench-unpatched

# PATCHED BENCH
eco-bench: eco-src
	cd $(PROJECT_DIR) && signoff run signoff/dca_top_eco.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD_DIR)/signoff/ci_eco_bench

# PATCHED BENCH ON THE RELEASE 1.1 RTL
# The patched bench must fail where WRITE_COUNT still counts beats with no strobes, so this target
# passes only when the design check passes and the bench check fails. Its design file names rtl/
# and the patched bench, and its configuration is the ECO's with that design file.
ECO_UNPATCHED_DESIGN := $(ECO_DIR)/design_unpatched.json
ECO_UNPATCHED_CONFIG := $(ECO_DIR)/dca_top_eco_unpatched.toml
ECO_UNPATCHED_OUT := $(BUILD_DIR)/signoff/eco_bench_unpatched

eco-bench-unpatched: eco-src
	$(PYTHON) -c "import json; \
	    design = json.load(open('$(ECO_DESIGN)')); \
	    src = '$(patsubst $(PROJECT_DIR)/%,%,$(ECO_SRC))/'; \
	    design['files'] = [name.replace(src, '', 1) for name in design['files']]; \
	    json.dump(design, open('$(ECO_UNPATCHED_DESIGN)', 'w'), indent=2)"
	sed -e 's|^design = .*|design = "$(patsubst $(PROJECT_DIR)/%,%,$(ECO_UNPATCHED_DESIGN))"|' \
	    -e '/^# FAULTS/,$$d' $(PROJECT_DIR)/signoff/dca_top_eco.toml > $(ECO_UNPATCHED_CONFIG)
	cd $(PROJECT_DIR) && signoff run $(patsubst $(PROJECT_DIR)/%,%,$(ECO_UNPATCHED_CONFIG)) --only design,bench \
	    -j $(SIGNOFF_CORES) --out $(ECO_UNPATCHED_OUT) > $(ECO_DIR)/bench_unpatched.log 2>&1; \
	    status=$$?; \
	    grep -E "^(PASS|FAIL|ERROR) |^SIGNOFF" $(ECO_DIR)/bench_unpatched.log; \
	    grep -rh "BENCH FAIL" $(ECO_UNPATCHED_OUT)/bench --include=*.log | sort -u; \
	    if [ $$status -ne 1 ] || ! grep -q "^PASS  *design" $(ECO_DIR)/bench_unpatched.log \
	        || ! grep -q "^FAIL  *bench" $(ECO_DIR)/bench_unpatched.log; then \
	        echo "the patched bench did not fail on the unpatched RTL"; exit 1; \
	    fi
	@echo "the patched bench fails on the unpatched RTL, as it must"
