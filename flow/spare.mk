# SPARE CELLS
# Spare-cell clusters go into the base layers of both levels' routed databases. Each level runs the
# stage in a flow variant of its own, is judged against its start on the same extraction, and is
# finished, streamed and given views as its start was. The plan's section Spare cells derives the
# settings.

.PHONY: bank-spare bank-spare-gds bank-spare-views bank-spare-lef-check bank-spare-survey \
	top-spare top-spare-gds top-spare-views top-spare-lef-check top-spare-survey

SPARE_SCRIPTS := $(PROJECT_DIR)/flow/spare.tcl $(PROJECT_DIR)/flow/spare_check.tcl $(PROJECT_DIR)/flow/spare_hold.tcl \
	$(TOP_FLOW_DIR)/eco_common.tcl \
	$(PROJECT_DIR)/scripts/compare_spare_checks.py $(PROJECT_DIR)/flow/spare.config.mk

include $(PROJECT_DIR)/flow/spare.config.mk

# The open tool's extraction of a DEF: $(call spare_extract,LEFS,DEF,SPEF,LOG,THREADS)
spare_extract = ECO_LEFS='$(1)' ECO_DEF=$(2) ECO_SPEF=$(3) PLATFORM_DIR=$(PLATFORM_COPY) \
	ECO_UNITS_LIB=$(PLATFORM_COPY)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz \
	RCX_RULES=$(PLATFORM_COPY)/rcx_patterns.rules \
	openroad -exit -no_init -no_splash -threads $(5) $(TOP_EXTRACT_SCRIPT) > $(4) 2>&1 \
	|| { tail -20 $(4); exit 1; }; test -s $(3)

# The stage and its checks: $(call spare_stage,FLOW,RESULTS,REPORTS,WORK,LEFS,THREADS,START_DB,START_SDC)
# The start's and the result's timing are checked on the open tool's extraction of their DEF. Ends
# that the stage put under the hold margin get a delay cell (spare_hold.tcl), and the result is
# extracted and checked once more. It replaces 5_route.odb of the variant, which the finishing
# stage reads.
define spare_stage
	rm -rf $(2) $(3) $(subst /results/,/logs/,$(2))
	mkdir -p $(2) $(4)
	cp $(7) $(2)/5_0_start.odb
	cp $(8) $(2)/5_route.sdc
	$(1) run RUN_SCRIPT=$(PROJECT_DIR)/flow/spare.tcl RUN_LOG_NAME_STEM=5_5_spare $(SPARE_SETTINGS) \
	    > $(4)/layout.log 2>&1 || { tail -30 $(4)/layout.log; exit 1; }
	$(call spare_extract,$(5),$(2)/5_0_start.def,$(2)/5_0_start.spef,$(4)/extract_start.log,$(6))
	$(call spare_extract,$(5),$(2)/5_5_spare.def,$(2)/5_5_spare.spef,$(4)/extract_spare.log,$(6))
	for db in 5_0_start 5_5_spare; do \
	    $(1) run RUN_SCRIPT=$(PROJECT_DIR)/flow/spare_check.tcl RUN_LOG_NAME_STEM=check.$$db \
	        SPARE_CHECK_INPUT=$$db.odb SPARE_CHECK_SPEF=$(2)/$$db.spef SPARE_HOLD_MARGIN=$(SPARE_HOLD_MARGIN) \
	        SPARE_CHECK_REPORT=$(4)/check.$$db.rpt > $(4)/check.$$db.log 2>&1 \
	        || { tail -30 $(4)/check.$$db.log; exit 1; }; \
	done
	$(1) run RUN_SCRIPT=$(PROJECT_DIR)/flow/spare_hold.tcl RUN_LOG_NAME_STEM=5_6_hold \
	    SPARE_HOLD_SPEF=$(2)/5_5_spare.spef SPARE_HOLD_START_REPORT=$(4)/check.5_0_start.rpt \
	    SPARE_HOLD_MARGIN=$(SPARE_HOLD_MARGIN) SPARE_TOLERANCE=$(SPARE_TOLERANCE) \
	    > $(4)/hold.log 2>&1 || { tail -30 $(4)/hold.log; exit 1; }
	$(call spare_extract,$(5),$(2)/5_6_hold.def,$(2)/5_6_hold.spef,$(4)/extract_hold.log,$(6))
	$(1) run RUN_SCRIPT=$(PROJECT_DIR)/flow/spare_check.tcl RUN_LOG_NAME_STEM=check.5_6_hold \
	    SPARE_CHECK_INPUT=5_6_hold.odb SPARE_CHECK_SPEF=$(2)/5_6_hold.spef SPARE_HOLD_MARGIN=$(SPARE_HOLD_MARGIN) \
	    SPARE_CHECK_REPORT=$(4)/check.5_6_hold.rpt > $(4)/check.5_6_hold.log 2>&1 \
	    || { tail -30 $(4)/check.5_6_hold.log; exit 1; }
	$(PYTHON) $(PROJECT_DIR)/scripts/compare_spare_checks.py $(4)/check.5_0_start.rpt $(4)/check.5_6_hold.rpt \
	    --tolerance $(SPARE_TOLERANCE) --hold-margin $(SPARE_HOLD_MARGIN) | tee $(4)/timing.txt; \
	    test $${PIPESTATUS[0]} -eq 0
	cp $(2)/5_6_hold.odb $(2)/5_route.odb
endef

# PARTITION
BANK_SPARE_RESULTS := $(BANK_DIR)/results/asap7/dca_bank/spare
BANK_SPARE_REPORTS := $(BANK_DIR)/reports/asap7/dca_bank/spare
BANK_SPARE_FLOW = $(BANK_FLOW) FLOW_VARIANT=spare SPARE_PITCH=$(BANK_SPARE_PITCH)
BANK_SPARE_DIR := $(BUILD_DIR)/dca_bank_spare
BANK_SPARE_DB := $(BANK_SPARE_RESULTS)/5_route.odb
BANK_LEFS = $(PLATFORM_COPY)/lef/asap7_tech_1x_201209.lef $(foreach macro,$(BANK_MACROS),$(PLATFORM_COPY)/lef/$(macro).lef) \
	$(foreach vt,R L SL,$(PLATFORM_COPY)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The tiles and anchors alone, with no change.
bank-spare-survey: $(BANK_ROUTED_DB)
	mkdir -p $(BANK_SPARE_RESULTS) $(BANK_SPARE_DIR)
	cp $(BANK_ROUTED_DB) $(BANK_SPARE_RESULTS)/5_0_start.odb
	cp $(BANK_RESULTS)/5_route.sdc $(BANK_SPARE_RESULTS)/5_route.sdc
	$(BANK_SPARE_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/spare.tcl RUN_LOG_NAME_STEM=survey $(SPARE_SETTINGS) \
	    SPARE_SURVEY_ONLY=1 > $(BANK_SPARE_DIR)/survey.log 2>&1 || { tail -30 $(BANK_SPARE_DIR)/survey.log; exit 1; }
	grep -E "^(grid|largest|cluster) " $(BANK_SPARE_DIR)/survey.log

bank-spare: $(BANK_SPARE_DB)
$(BANK_SPARE_DB): $(BANK_ROUTED_DB) $(call content,bank_spare,$(SPARE_SCRIPTS) $(BANK_FLOW_DIR)/config.mk $(BANK_ROUTE_SETTINGS))
	$(call spare_stage,$(BANK_SPARE_FLOW),$(BANK_SPARE_RESULTS),$(BANK_SPARE_REPORTS),$(BANK_SPARE_DIR),$(BANK_LEFS),$(FLOW_THREADS),$(BANK_ROUTED_DB),$(BANK_RESULTS)/5_route.sdc)

BANK_SPARE_FINAL_DIR := $(BANK_SPARE_DIR)/final
BANK_SPARE_FINAL_DEF := $(BANK_SPARE_FINAL_DIR)/dca_bank.def
BANK_SPARE_FINAL_GDS := $(BANK_SPARE_FINAL_DIR)/dca_bank.gds
BANK_SPARE_FINAL_NETLIST := $(BANK_SPARE_FINAL_DIR)/dca_bank.v

bank-spare-gds: $(BANK_SPARE_FINAL_GDS)
$(BANK_SPARE_FINAL_DEF) $(BANK_SPARE_FINAL_GDS) $(BANK_SPARE_FINAL_NETLIST) &: $(BANK_SPARE_DB) \
		$(call content,bank_spare_fill,$(BANK_FLOW_DIR)/fill.json $(BANK_KLAYOUT_TECH))
	$(BANK_SPARE_FLOW) do-finish > $(BANK_SPARE_DIR)/finish.log 2>&1 || { tail -30 $(BANK_SPARE_DIR)/finish.log; exit 1; }
	$(BANK_SPARE_FLOW) do-gds KLAYOUT_TECH_FILE=$(BANK_KLAYOUT_TECH) > $(BANK_SPARE_DIR)/gds.log 2>&1 \
	    || { tail -30 $(BANK_SPARE_DIR)/gds.log; exit 1; }
	mkdir -p $(BANK_SPARE_FINAL_DIR)
	cp $(BANK_SPARE_RESULTS)/6_final.def $(BANK_SPARE_FINAL_DEF)
	cp $(BANK_SPARE_RESULTS)/6_final.v $(BANK_SPARE_FINAL_NETLIST)
	cp $(BANK_SPARE_RESULTS)/6_final.gds $(BANK_SPARE_FINAL_GDS)

BANK_SPARE_VIEWS_DIR := $(BANK_SPARE_DIR)/views
BANK_SPARE_VIEWS := $(addprefix $(BANK_SPARE_VIEWS_DIR)/,dca_bank.lef dca_bank.v \
	$(foreach label,SS FF TT,dca_bank_$(label).lib dca_bank_$(label).spef))

bank-spare-views: $(BANK_SPARE_VIEWS)
$(BANK_SPARE_VIEWS) &: $(BANK_SPARE_FINAL_DEF) $(call content,bank_spare_views,$(BANK_FLOW_DIR)/views.tcl $(BANK_SDC_FUNC))
	mkdir -p $(BANK_SPARE_VIEWS_DIR)
	for view in slow:SS fast:FF typical:TT; do \
	    $(BANK_SPARE_FLOW) run RUN_SCRIPT=$(BANK_FLOW_DIR)/views.tcl RUN_LOG_NAME_STEM=views.$${view#*:} \
	        CORNERS=$${view%:*} BANK_VIEW_LABEL=$${view#*:} BANK_VIEWS_DIR=$(BANK_SPARE_VIEWS_DIR) \
	        > $(BANK_SPARE_VIEWS_DIR)/views.$${view#*:}.log 2>&1 || { tail -20 $(BANK_SPARE_VIEWS_DIR)/views.$${view#*:}.log; exit 1; }; \
	done
	ls -l $(BANK_SPARE_VIEWS)

# ABSTRACTS
# A level's abstract (outline, pins and blockages) must equal its release's. Comment lines hold only
# the writer's version stamp and are left out. $(call lef_check,LABEL,REFERENCE,CANDIDATE)
define lef_check
	@pins=$$(grep -c '^  PIN ' $(2)); \
	size=$$(sed -n 's/^  SIZE \(.*\) ;$$/\1/p' $(2) | head -1); \
	if [ "$${pins:-0}" -eq 0 ] || [ -z "$$size" ]; then \
	    echo "$(1) FAIL: no pins or no size in $(2)"; exit 1; \
	fi; \
	diff <(grep -v '^#' $(2)) <(grep -v '^#' $(3)) > $(3).diff; \
	status=$$?; \
	if [ $$status -eq 0 ]; then \
	    echo "$(1) PASS: $(3) equals $(2) ($$pins pins, size $$size)"; \
	elif [ $$status -eq 1 ]; then \
	    head -12 $(3).diff; \
	    echo "$(1) FAIL: $(3) differs from $(2) in $$(grep -c '^[<>]' $(3).diff) lines"; \
	    exit 1; \
	else \
	    echo "$(1) FAIL: the comparison did not run"; exit 1; \
	fi
endef

BANK_SPARE_LEF_CHECK_FILE ?= $(BANK_SPARE_VIEWS_DIR)/dca_bank.lef
bank-spare-lef-check: $(BANK_SPARE_LEF_CHECK_FILE) $(BANK_VIEWS_DIR)/dca_bank.lef
	$(call lef_check,bank-spare-lef-check,$(BANK_VIEWS_DIR)/dca_bank.lef,$(BANK_SPARE_LEF_CHECK_FILE))

# TOP
# The top's stage starts from the top's routed database and reads the partition's views with spare
# cells; its GDS takes that partition's GDS.
TOP_SPARE_RESULTS := $(TOP_DIR)/results/asap7/dca_top/spare
TOP_SPARE_REPORTS := $(TOP_DIR)/reports/asap7/dca_top/spare
TOP_SPARE_FLOW = $(TOP_FLOW) FLOW_VARIANT=spare SPARE_PITCH=$(TOP_SPARE_PITCH) BANK_LEF=$(BANK_SPARE_VIEWS_DIR)/dca_bank.lef \
	BANK_LIB=$(BANK_SPARE_VIEWS_DIR)/dca_bank_SS.lib BANK_FAST_LIB=$(BANK_SPARE_VIEWS_DIR)/dca_bank_FF.lib \
	BANK_GDS=$(BANK_SPARE_FINAL_GDS)
TOP_SPARE_DIR := $(BUILD_DIR)/dca_top_spare
TOP_SPARE_DB := $(TOP_SPARE_RESULTS)/5_route.odb
TOP_SPARE_LEFS = $(PLATFORM_COPY)/lef/asap7_tech_1x_201209.lef $(PLATFORM_COPY)/lef/fakeregfile_64x64.lef \
	$(BANK_SPARE_VIEWS_DIR)/dca_bank.lef $(foreach vt,R L SL,$(PLATFORM_COPY)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

top-spare-survey: $(TOP_ROUTED_DB) $(BANK_SPARE_VIEWS)
	mkdir -p $(TOP_SPARE_RESULTS) $(TOP_SPARE_DIR)
	cp $(TOP_ROUTED_DB) $(TOP_SPARE_RESULTS)/5_0_start.odb
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_SPARE_RESULTS)/5_route.sdc
	$(TOP_SPARE_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/spare.tcl RUN_LOG_NAME_STEM=survey $(SPARE_SETTINGS) \
	    SPARE_SURVEY_ONLY=1 > $(TOP_SPARE_DIR)/survey.log 2>&1 || { tail -30 $(TOP_SPARE_DIR)/survey.log; exit 1; }
	grep -E "^(grid|largest|cluster) " $(TOP_SPARE_DIR)/survey.log

top-spare: $(TOP_SPARE_DB)
$(TOP_SPARE_DB): $(TOP_ROUTED_DB) $(BANK_SPARE_VIEWS) $(call content,top_spare,$(SPARE_SCRIPTS) $(TOP_FLOW_DIR)/config.mk \
	    $(TOP_FLOW_DIR)/route.mk $(TOP_EXTRACT_SCRIPT))
	$(call spare_stage,$(TOP_SPARE_FLOW),$(TOP_SPARE_RESULTS),$(TOP_SPARE_REPORTS),$(TOP_SPARE_DIR),$(TOP_SPARE_LEFS),$(TOP_THREADS),$(TOP_ROUTED_DB),$(TOP_RESULTS)/5_route.sdc)

TOP_SPARE_FINAL_DIR := $(TOP_SPARE_DIR)/final
TOP_SPARE_FINAL_DEF := $(TOP_SPARE_FINAL_DIR)/dca_top.def
TOP_SPARE_FINAL_GDS := $(TOP_SPARE_FINAL_DIR)/dca_top.gds
TOP_SPARE_FINAL_NETLIST := $(TOP_SPARE_FINAL_DIR)/dca_top.v

top-spare-gds: $(TOP_SPARE_FINAL_GDS)
$(TOP_SPARE_FINAL_DEF) $(TOP_SPARE_FINAL_GDS) $(TOP_SPARE_FINAL_NETLIST) &: $(TOP_SPARE_DB) $(BANK_SPARE_FINAL_GDS) \
		$(BANK_KLAYOUT_TECH) $(TOP_FLOW_DIR)/final_report.tcl
	$(TOP_SPARE_FLOW) do-finish PRE_FINAL_REPORT_TCL=$(TOP_FLOW_DIR)/final_report.tcl \
	    > $(TOP_SPARE_DIR)/finish.log 2>&1 || { tail -30 $(TOP_SPARE_DIR)/finish.log; exit 1; }
	$(TOP_SPARE_FLOW) do-gds KLAYOUT_TECH_FILE=$(BANK_KLAYOUT_TECH) > $(TOP_SPARE_DIR)/gds.log 2>&1 \
	    || { tail -30 $(TOP_SPARE_DIR)/gds.log; exit 1; }
	mkdir -p $(TOP_SPARE_FINAL_DIR)
	cp $(TOP_SPARE_RESULTS)/6_final.def $(TOP_SPARE_FINAL_DEF)
	cp $(TOP_SPARE_RESULTS)/6_final.v $(TOP_SPARE_FINAL_NETLIST)
	cp $(TOP_SPARE_RESULTS)/6_final.gds $(TOP_SPARE_FINAL_GDS)

TOP_SPARE_VIEWS_DIR := $(TOP_SPARE_DIR)/views
TOP_SPARE_VIEWS := $(addprefix $(TOP_SPARE_VIEWS_DIR)/,dca_top.lef dca_top.v \
	$(foreach label,SS FF TT,dca_top_$(label).lib dca_top_$(label).spef))

top-spare-views: $(TOP_SPARE_VIEWS)
$(TOP_SPARE_VIEWS) &: $(TOP_SPARE_FINAL_DEF) $(call content,top_spare_views,$(TOP_FLOW_DIR)/views.tcl $(TOP_SDC))
	mkdir -p $(TOP_SPARE_VIEWS_DIR)
	for view in slow:SS fast:FF typical:TT; do \
	    $(TOP_SPARE_FLOW) run RUN_SCRIPT=$(TOP_FLOW_DIR)/views.tcl RUN_LOG_NAME_STEM=views.$${view#*:} \
	        CORNERS=$${view%:*} TOP_VIEW_LABEL=$${view#*:} TOP_VIEWS_DIR=$(TOP_SPARE_VIEWS_DIR) TOP_SDC=$(TOP_SDC) \
	        TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(PLATFORM_COPY)/lib/NLDM/fakeregfile_64x64.lib $(BANK_SPARE_VIEWS_DIR)/dca_bank_TT.lib' \
	        > $(TOP_SPARE_VIEWS_DIR)/views.$${view#*:}.log 2>&1 || { tail -20 $(TOP_SPARE_VIEWS_DIR)/views.$${view#*:}.log; exit 1; }; \
	done
	ls -l $(TOP_SPARE_VIEWS)

TOP_SPARE_LEF_CHECK_FILE ?= $(TOP_SPARE_VIEWS_DIR)/dca_top.lef
top-spare-lef-check: $(TOP_SPARE_LEF_CHECK_FILE) $(TOP_VIEWS_DIR)/dca_top.lef
	$(call lef_check,top-spare-lef-check,$(TOP_VIEWS_DIR)/dca_top.lef,$(TOP_SPARE_LEF_CHECK_FILE))

# SCAN MEMBERSHIP
# The floorplan and scan check on each level's layout with spare cells names the spare flops by their prefix and
# fails on any other scan flop whose SI no cell or port drives. It runs again on a copy of the layout
# with one functional flop's SI taken off its net, and must fail there.
BANK_SPARE_FLOORPLAN_CHECK = $(PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py --config $(BANK_FLOW_DIR)/config.mk \
	--floorplan $(BANK_FLOW_DIR)/floorplan.mk --outline $(BANK_OUTLINE) --lef-dir $(PLATFORM_COPY)/lef \
	--chains $(BANK_REPORTS)/scan_chains.rpt --spare-prefix $(SPARE_PREFIX)
TOP_SPARE_SCAN_CHECK = $(PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py --scan-only --lef-dir $(PLATFORM_COPY)/lef \
	--chains $(TOP_DIR)/reports/asap7/dca_top/base/scan_chains.rpt --spare-prefix $(SPARE_PREFIX)

.PHONY: bank-spare-floorplan-check top-spare-scan-check
bank-spare-floorplan-check: $(BANK_SPARE_FINAL_DEF) $(PROJECT_DIR)/scripts/check_floorplan.py $(PROJECT_DIR)/scripts/def_disconnect.py
	$(BANK_SPARE_FLOORPLAN_CHECK) --def $(BANK_SPARE_FINAL_DEF)
	$(PYTHON) $(PROJECT_DIR)/scripts/def_disconnect.py $(BANK_SPARE_FINAL_DEF) $(BANK_SPARE_DIR)/cut_chain.def \
	    --cell SDFH --skip $(SPARE_PREFIX) --pin SI
	! $(BANK_SPARE_FLOORPLAN_CHECK) --def $(BANK_SPARE_DIR)/cut_chain.def > $(BANK_SPARE_DIR)/cut_chain.txt
	grep "^FAIL" $(BANK_SPARE_DIR)/cut_chain.txt

top-spare-scan-check: $(TOP_SPARE_FINAL_DEF) $(PROJECT_DIR)/scripts/check_floorplan.py $(PROJECT_DIR)/scripts/def_disconnect.py
	$(TOP_SPARE_SCAN_CHECK) --def $(TOP_SPARE_FINAL_DEF)
	$(PYTHON) $(PROJECT_DIR)/scripts/def_disconnect.py $(TOP_SPARE_FINAL_DEF) $(TOP_SPARE_DIR)/cut_chain.def \
	    --cell SDFH --skip $(SPARE_PREFIX) --pin SI
	! $(TOP_SPARE_SCAN_CHECK) --def $(TOP_SPARE_DIR)/cut_chain.def > $(TOP_SPARE_DIR)/cut_chain.txt
	grep "^FAIL" $(TOP_SPARE_DIR)/cut_chain.txt

# CHECKS ACROSS THE LEVELS
# On the layouts with spare cells, with both levels' sign-off parasitics. They run after both
# sign-offs, whose parasitics the flat timing reads.
SPARE_LEVEL_CHECKS := vt-all cells-all no-256x128 channels-all flat-timing clock-skew four-state
SPARE_LEVEL_VARS = LEVELS_TOP_FINAL_DIR=$(TOP_SPARE_FINAL_DIR) LEVELS_TOP_VIEWS_DIR=$(TOP_SPARE_VIEWS_DIR) \
	LEVELS_BANK_FINAL_DIR=$(BANK_SPARE_FINAL_DIR) LEVELS_BANK_VIEWS_DIR=$(BANK_SPARE_VIEWS_DIR) \
	LEVELS_DIR=$(TOP_SPARE_DIR)/levels LEVELS_SPARE_PREFIX=$(SPARE_PREFIX) \
	LEVELS_TOP_SPEF_DIR=$(BUILD_DIR)/signoff/dca_top_spare/parasitics LEVELS_TOP_SPEF_NAME=%.spef \
	LEVELS_BANK_SPEF_DIR=$(BUILD_DIR)/signoff/dca_bank_spare/parasitics LEVELS_BANK_SPEF_NAME=%.spef
.PHONY: $(addprefix spare-,$(SPARE_LEVEL_CHECKS))
$(addprefix spare-,$(SPARE_LEVEL_CHECKS)): spare-%:
	@$(MAKE) --no-print-directory $* $(SPARE_LEVEL_VARS)

# SCAN SHIFT SIMULATION
# The netlists with spare cells flush every chain, and fail with one chain cut.
.PHONY: bank-spare-scan-sim top-spare-scan-sim
bank-spare-scan-sim: $(BANK_SPARE_FINAL_NETLIST) $(PROJECT_DIR)/scripts/scan_shift_sim.py $(PROJECT_DIR)/tests/scan/scan_shift_tb.sv
	$(BANK_SCAN_SIM) --netlist $(BANK_SPARE_FINAL_NETLIST) --work $(BANK_SPARE_DIR)/scan_sim
	$(BANK_SCAN_SIM) --netlist $(BANK_SPARE_FINAL_NETLIST) --work $(BANK_SPARE_DIR)/scan_sim_cut --cut

top-spare-scan-sim: $(TOP_SPARE_FINAL_NETLIST) $(PROJECT_DIR)/scripts/scan_shift_sim.py $(PROJECT_DIR)/tests/scan/scan_shift_top_tb.sv
	$(TOP_SCAN_SIM) --netlist $(TOP_SPARE_FINAL_NETLIST) --partition-netlist $(BANK_SPARE_FINAL_NETLIST) --work $(TOP_SPARE_DIR)/scan_routed
	$(TOP_SCAN_SIM) --netlist $(TOP_SPARE_FINAL_NETLIST) --partition-netlist $(BANK_SPARE_FINAL_NETLIST) --work $(TOP_SPARE_DIR)/scan_routed_cut --cut

# SIGN-OFF OF THE LAYOUTS WITH SPARE CELLS
# The partition first: the top's levels check needs its whole run on the same GDS.
.PHONY: bank-spare-signoff top-spare-signoff
bank-spare-signoff: $(BANK_SPARE_FINAL_DEF) $(BANK_SPARE_FINAL_GDS)
	cd $(PROJECT_DIR) && signoff run signoff/dca_bank_spare.toml -j $(BANK_SIGNOFF_CORES) $(SIGNOFF_ARGS) \
	    --out $(BUILD_DIR)/signoff/dca_bank_spare

top-spare-signoff: $(TOP_SPARE_FINAL_DEF) $(TOP_SPARE_FINAL_GDS) $(TOP_SYNTH_NETLIST) $(TOP_FINAL_DEF) \
		$(BANK_SPARE_VIEWS)
	cd $(PROJECT_DIR) && signoff run signoff/dca_top_spare.toml -j $(TOP_SIGNOFF_CORES) $(SIGNOFF_ARGS) \
	    --out $(BUILD_DIR)/signoff/dca_top_spare

# SUPPLY WIRING
# The supply nets' special wiring of each level's layout with spare cells equals its start's. In the partition
# this stands in for a frozen layer, since no layer there carries power alone.
.PHONY: bank-spare-grid-check top-spare-grid-check
bank-spare-grid-check: $(BANK_SPARE_FINAL_DEF) $(BANK_FINAL_DEF) $(PROJECT_DIR)/scripts/def_net_changes.py
	$(PYTHON) $(PROJECT_DIR)/scripts/def_net_changes.py $(BANK_FINAL_DEF) $(BANK_SPARE_FINAL_DEF) \
	    --prefix $(SPARE_PREFIX) --supply-unchanged > $(BANK_SPARE_DIR)/net_changes.txt; \
	    status=$$?; head -3 $(BANK_SPARE_DIR)/net_changes.txt; tail -1 $(BANK_SPARE_DIR)/net_changes.txt; exit $$status

top-spare-grid-check: $(TOP_SPARE_FINAL_DEF) $(TOP_FINAL_DEF) $(PROJECT_DIR)/scripts/def_net_changes.py
	$(PYTHON) $(PROJECT_DIR)/scripts/def_net_changes.py $(TOP_FINAL_DEF) $(TOP_SPARE_FINAL_DEF) \
	    --prefix $(SPARE_PREFIX) --supply-unchanged > $(TOP_SPARE_DIR)/net_changes.txt; \
	    status=$$?; head -3 $(TOP_SPARE_DIR)/net_changes.txt; tail -1 $(TOP_SPARE_DIR)/net_changes.txt; exit $$status

# PICTURES
# Each level's layout with its spare and tie cells highlighted.
.PHONY: spare-pictures
SPARE_CELL_LEFS = $(PLATFORM_COPY)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_COPY)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
spare-pictures: $(BANK_SPARE_DIR)/dca_bank.spare.png $(TOP_SPARE_DIR)/dca_top.spare.png
$(BANK_SPARE_DIR)/dca_bank.spare.png: $(BANK_SPARE_FINAL_DEF) $(PROJECT_DIR)/flow/spare_image.tcl
	QT_QPA_PLATFORM=offscreen SPARE_IMAGE_LEFS='$(SPARE_CELL_LEFS) $(foreach macro,$(BANK_MACROS),$(PLATFORM_COPY)/lef/$(macro).lef)' \
	    SPARE_IMAGE_DEF=$< SPARE_IMAGE=$@ SPARE_IMAGE_RESOLUTION=0.08 \
	    openroad -gui -exit -no_init $(PROJECT_DIR)/flow/spare_image.tcl > $(BANK_SPARE_DIR)/picture.log 2>&1 \
	    || { tail -5 $(BANK_SPARE_DIR)/picture.log; exit 1; }
$(TOP_SPARE_DIR)/dca_top.spare.png: $(TOP_SPARE_FINAL_DEF) $(PROJECT_DIR)/flow/spare_image.tcl
	QT_QPA_PLATFORM=offscreen SPARE_IMAGE_LEFS='$(SPARE_CELL_LEFS) $(PLATFORM_COPY)/lef/fakeregfile_64x64.lef $(BANK_SPARE_VIEWS_DIR)/dca_bank.lef' \
	    SPARE_IMAGE_DEF=$< SPARE_IMAGE=$@ SPARE_IMAGE_RESOLUTION=0.2 \
	    openroad -gui -exit -no_init $(PROJECT_DIR)/flow/spare_image.tcl > $(TOP_SPARE_DIR)/picture.log 2>&1 \
	    || { tail -5 $(TOP_SPARE_DIR)/picture.log; exit 1; }
