.PHONY: eco-views eco-lef-check

# ECO'D TOP VIEWS
# The ECO'd top's views are written by release 1.1's views script from the final database of the
# ECO's flow variant, each corner in a session of its own.
ECO_VIEWS_DIR := $(BUILD_DIR)/dca_top_eco/views
ECO_VIEWS := $(addprefix $(ECO_VIEWS_DIR)/,dca_top.lef dca_top.v \
	$(foreach label,SS FF TT,dca_top_$(label).lib dca_top_$(label).spef))

eco-views: $(ECO_VIEWS)
$(ECO_VIEWS) &: $(ECO_FINAL_DEF) $(call content,eco_views,$(TOP_FLOW_DIR)/views.tcl $(TOP_SDC))
	mkdir -p $(ECO_VIEWS_DIR)
	for view in slow:SS fast:FF typical:TT; do \
	    $(ECO_TOP_FLOW) run RUN_SCRIPT=$(TOP_FLOW_DIR)/views.tcl RUN_LOG_NAME_STEM=views.$${view#*:} \
	        CORNERS=$${view%:*} TOP_VIEW_LABEL=$${view#*:} TOP_VIEWS_DIR=$(ECO_VIEWS_DIR) TOP_SDC=$(TOP_SDC) \
	        TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(PLATFORM_COPY)/lib/NLDM/fakeregfile_64x64.lib $(BANK_VIEWS_DIR)/dca_bank_TT.lib' \
	        > $(ECO_VIEWS_DIR)/views.$${view#*:}.log 2>&1 || { tail -20 $(ECO_VIEWS_DIR)/views.$${view#*:}.log; exit 1; }; \
	done
	ls -l $(ECO_VIEWS)

# ECO'D TOP ABSTRACT
# The ECO must leave the top's abstract as release 1.1 has it (outline, pins and blockages). Comment
# lines are left out of the comparison, because they hold only the writer's version stamp.
# ECO_LEF_CHECK_FILE names another abstract to compare, such as a deliberately altered copy.
ECO_LEF_REFERENCE := $(TOP_VIEWS_DIR)/dca_top.lef
ECO_LEF_CHECK_FILE ?= $(ECO_VIEWS_DIR)/dca_top.lef
ECO_LEF_DIFF := $(ECO_VIEWS_DIR)/dca_top.lef.diff

eco-lef-check: $(ECO_LEF_CHECK_FILE) $(ECO_LEF_REFERENCE)
	@mkdir -p $(ECO_VIEWS_DIR)
	@pins=$$(grep -c '^  PIN ' $(ECO_LEF_REFERENCE)); \
	size=$$(sed -n 's/^  SIZE \(.*\) ;$$/\1/p' $(ECO_LEF_REFERENCE) | head -1); \
	if [ "$${pins:-0}" -eq 0 ] || [ -z "$$size" ]; then \
	    echo "eco-lef-check FAIL: no pins or no size in $(ECO_LEF_REFERENCE)"; exit 1; \
	fi; \
	diff <(grep -v '^#' $(ECO_LEF_REFERENCE)) <(grep -v '^#' $(ECO_LEF_CHECK_FILE)) > $(ECO_LEF_DIFF); \
	status=$$?; \
	if [ $$status -eq 0 ]; then \
	    echo "eco-lef-check PASS: $(ECO_LEF_CHECK_FILE) equals release 1.1's abstract ($$pins pins, size $$size)"; \
	elif [ $$status -eq 1 ]; then \
	    head -12 $(ECO_LEF_DIFF); \
	    echo "eco-lef-check FAIL: $(ECO_LEF_CHECK_FILE) differs from release 1.1's abstract in $$(grep -c '^[<>]' $(ECO_LEF_DIFF)) lines ($(ECO_LEF_DIFF))"; \
	    exit 1; \
	else \
	    echo "eco-lef-check FAIL: the comparison did not run"; exit 1; \
	fi
