.PHONY: handoff bank-handoff top-handoff handoff-check handoff-sdc-check bank-handoff-sdc-check top-handoff-sdc-check

# HAND-OFF
# One folder for each level. Every view comes from the level's final layout through its views
# target, and a level's manifest is written only once its checks have passed.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_WORK := $(BUILD_DIR)/handoff_work
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_SCRIPTS := make_platform.py check_no_256x128.py
HANDOFF_THREADS ?= 4

# LAYOUTS
# Both levels are handed off with their spare cells.
RELEASE := 1.4
HANDOFF_BANK_VIEWS_DIR := $(BANK_SPARE_VIEWS_DIR)
HANDOFF_BANK_GDS := $(BANK_SPARE_FINAL_GDS)
HANDOFF_TOP_VIEWS_DIR := $(TOP_SPARE_VIEWS_DIR)
HANDOFF_TOP_GDS := $(TOP_SPARE_FINAL_GDS)
HANDOFF_BANK_VIEWS := $(patsubst $(BANK_VIEWS_DIR)/%,$(HANDOFF_BANK_VIEWS_DIR)/%,$(BANK_VIEWS))
HANDOFF_TOP_VIEWS := $(patsubst $(TOP_VIEWS_DIR)/%,$(HANDOFF_TOP_VIEWS_DIR)/%,$(TOP_VIEWS))

# The sources of each level's copies are recorded, so that a change of release remakes the copies and
# constraints even where the other release's views are older than them.
HANDOFF_BANK_SOURCES := $(HANDOFF_WORK)/dca_bank.sources
HANDOFF_TOP_SOURCES := $(HANDOFF_WORK)/dca_top.sources
$(HANDOFF_BANK_SOURCES): FORCE
	@mkdir -p $(dir $@)
	@echo "release $(RELEASE): $(HANDOFF_BANK_VIEWS_DIR) $(HANDOFF_BANK_GDS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(HANDOFF_TOP_SOURCES): FORCE
	@mkdir -p $(dir $@)
	@echo "release $(RELEASE): $(HANDOFF_TOP_VIEWS_DIR) $(HANDOFF_TOP_GDS) $(HANDOFF_BANK_VIEWS_DIR)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/,$(1).gds $(1).v $(1).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef))
handoff_sdc = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1).$(mode).$(corner).sdc))
handoff_scripts = $(addprefix $(HANDOFF_DIR)/$(1)/scripts/,$(HANDOFF_SCRIPTS))
handoff_maps = $(HANDOFF_DIR)/$(1)/$(1).spare_map.tsv
handoff_files = $(call handoff_views,$(1)) $(call handoff_sdc,$(1)) $(call handoff_scripts,$(1)) $(call handoff_maps,$(1))
handoff_mode = $(word 1,$(subst ., ,$(1)))
handoff_corner = $(word 2,$(subst ., ,$(1)))

handoff: bank-handoff top-handoff
bank-handoff: $(HANDOFF_DIR)/dca_bank/manifest.sha256
top-handoff: $(HANDOFF_DIR)/dca_top/manifest.sha256
handoff-check: $(HANDOFF_WORK)/dca_bank.no_256x128.rpt $(HANDOFF_WORK)/dca_top.no_256x128.rpt
handoff-sdc-check: bank-handoff-sdc-check top-handoff-sdc-check
bank-handoff-sdc-check: $(HANDOFF_WORK)/dca_bank.sdc_check.rpt
top-handoff-sdc-check: $(HANDOFF_WORK)/dca_top.sdc_check.rpt

# COPIES
$(HANDOFF_DIR)/dca_bank/dca_bank.gds: $(HANDOFF_BANK_GDS) $(HANDOFF_BANK_SOURCES)
	mkdir -p $(dir $@) && cp $< $@

$(HANDOFF_DIR)/dca_top/dca_top.gds: $(HANDOFF_TOP_GDS) $(HANDOFF_TOP_SOURCES)
	mkdir -p $(dir $@) && cp $< $@

$(filter-out %.gds,$(call handoff_views,dca_bank)): $(HANDOFF_DIR)/dca_bank/%: $(HANDOFF_BANK_VIEWS_DIR)/% $(HANDOFF_BANK_SOURCES)
	mkdir -p $(dir $@) && cp $< $@

$(filter-out %.gds,$(call handoff_views,dca_top)): $(HANDOFF_DIR)/dca_top/%: $(HANDOFF_TOP_VIEWS_DIR)/% $(HANDOFF_TOP_SOURCES)
	mkdir -p $(dir $@) && cp $< $@

# The platform script is handed off with the check whose name pattern it imports.
$(call handoff_scripts,dca_bank) $(call handoff_scripts,dca_top): $(addprefix $(PROJECT_DIR)/scripts/,$(HANDOFF_SCRIPTS))
	mkdir -p $(dir $@) && cp $(PROJECT_DIR)/scripts/$(notdir $@) $@

# SPARE-CELL MAPS
# Each spare and tie cell, read from the level's final database by flow/spare_map.tcl.
$(HANDOFF_DIR)/dca_bank/dca_bank.spare_map.tsv: $(BANK_SPARE_FINAL_DEF) $(PROJECT_DIR)/flow/spare_map.tcl
	mkdir -p $(dir $@)
	$(BANK_SPARE_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/spare_map.tcl RUN_LOG_NAME_STEM=spare_map \
	    SPARE_MAP_DB=$(BANK_SPARE_RESULTS)/6_final.odb SPARE_PREFIX=$(SPARE_PREFIX) SPARE_MAP=$@ \
	    > $(HANDOFF_WORK)/dca_bank.spare_map.log 2>&1 || { tail -5 $(HANDOFF_WORK)/dca_bank.spare_map.log; exit 1; }
	tail -1 $(HANDOFF_WORK)/dca_bank.spare_map.log

$(HANDOFF_DIR)/dca_top/dca_top.spare_map.tsv: $(TOP_SPARE_FINAL_DEF) $(PROJECT_DIR)/flow/spare_map.tcl
	mkdir -p $(dir $@)
	$(TOP_SPARE_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/spare_map.tcl RUN_LOG_NAME_STEM=spare_map \
	    SPARE_MAP_DB=$(TOP_SPARE_RESULTS)/6_final.odb SPARE_PREFIX=$(SPARE_PREFIX) SPARE_MAP=$@ \
	    > $(HANDOFF_WORK)/dca_top.spare_map.log 2>&1 || { tail -5 $(HANDOFF_WORK)/dca_top.spare_map.log; exit 1; }
	tail -1 $(HANDOFF_WORK)/dca_top.spare_map.log

# STAND-ALONE CONSTRAINTS
# The project's constraints take each port budget from the mean clock arrival through the sign-off's
# clock-arrival library. Each mode and corner is read once with that library on the routed level, at
# that corner alone as the sign-off reads it, and written again with the chosen reference pin named,
# since the register nearest the mean differs from corner to corner. The LEF views tell the library
# which cells are macros, whose clock pins it leaves out of the mean.
HANDOFF_LEFS = $(PLATFORM_COPY)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_COPY)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(BANK_MACROS) $(TOP_MACROS),$(PLATFORM_COPY)/lef/$(macro).lef)
BANK_HANDOFF_LEVEL = --design dca_bank --netlist $(HANDOFF_BANK_VIEWS_DIR)/dca_bank.v --lef $(HANDOFF_LEFS)
TOP_HANDOFF_LEVEL = --design dca_top --netlist $(HANDOFF_TOP_VIEWS_DIR)/dca_top.v --lef $(HANDOFF_LEFS) $(HANDOFF_BANK_VIEWS_DIR)/dca_bank.lef
bank_handoff_corner = --corner $(1) $(HANDOFF_BANK_VIEWS_DIR)/dca_bank_$(1).spef $(call levels_libs,$(1))
top_handoff_corner = --corner $(1) $(HANDOFF_TOP_VIEWS_DIR)/dca_top_$(1).spef $(call levels_libs,$(1)) $(HANDOFF_BANK_VIEWS_DIR)/dca_bank_$(1).lib

$(call handoff_sdc,dca_bank): $(HANDOFF_DIR)/dca_bank/dca_bank.%.sdc: $(HANDOFF_BANK_VIEWS) $(HANDOFF_BANK_SOURCES) $(PROJECT_DIR)/scripts/standalone_sdc.py \
		$(PROJECT_DIR)/constraints/dca_bank.func.sdc $(PROJECT_DIR)/constraints/dca_bank.shift.sdc
	$(PYTHON) $(PROJECT_DIR)/scripts/standalone_sdc.py $(BANK_HANDOFF_LEVEL) \
	    $(call bank_handoff_corner,$(call handoff_corner,$*)) \
	    --sdc $(PROJECT_DIR)/constraints/dca_bank.$(call handoff_mode,$*).sdc --out $@ --work $(HANDOFF_WORK)/dca_bank.$*

$(call handoff_sdc,dca_top): $(HANDOFF_DIR)/dca_top/dca_top.%.sdc: $(HANDOFF_TOP_VIEWS) $(HANDOFF_TOP_SOURCES) $(HANDOFF_BANK_VIEWS) $(PROJECT_DIR)/scripts/standalone_sdc.py \
		$(PROJECT_DIR)/constraints/dca_top.func.sdc $(PROJECT_DIR)/constraints/dca_top.shift.sdc
	$(PYTHON) $(PROJECT_DIR)/scripts/standalone_sdc.py $(TOP_HANDOFF_LEVEL) \
	    $(call top_handoff_corner,$(call handoff_corner,$*)) \
	    --sdc $(PROJECT_DIR)/constraints/dca_top.$(call handoff_mode,$*).sdc --out $@ --work $(HANDOFF_WORK)/dca_top.$*

# STAND-ALONE CONSTRAINTS CHECK
# Each mode is timed at each corner on the routed level twice, with the project's constraints and
# with the stand-alone ones, and the worst setup and hold slack of the level and of every port must
# agree within 1 ps, with no warning from the stand-alone file. Once that passes, the check runs again
# at SS on a copy of the functional constraints with one port delay moved by 2 ps, and must fail.
BANK_SDC_CHECK = $(PYTHON) $(PROJECT_DIR)/scripts/check_standalone_sdc.py $(BANK_HANDOFF_LEVEL) \
	$(foreach corner,$(HANDOFF_CORNERS),$(call bank_handoff_corner,$(corner))) --threads $(HANDOFF_THREADS)
TOP_SDC_CHECK = $(PYTHON) $(PROJECT_DIR)/scripts/check_standalone_sdc.py $(TOP_HANDOFF_LEVEL) \
	$(foreach corner,$(HANDOFF_CORNERS),$(call top_handoff_corner,$(corner))) --threads $(HANDOFF_THREADS)
HANDOFF_CASES := $(PROJECT_DIR)/tests/cases/standalone_sdc

$(HANDOFF_WORK)/dca_bank.sdc_check.rpt: $(call handoff_sdc,dca_bank) $(PROJECT_DIR)/scripts/check_standalone_sdc.py \
		$(HANDOFF_CASES)/dca_bank.func.one_delay.sed
	$(BANK_SDC_CHECK) $(foreach mode,$(HANDOFF_MODES),--mode $(mode) $(PROJECT_DIR)/constraints/dca_bank.$(mode).sdc \
	    $(HANDOFF_DIR)/dca_bank/dca_bank.$(mode).%.sdc) --work $(HANDOFF_WORK)/dca_bank.check --report $@.partial
	sed -f $(HANDOFF_CASES)/dca_bank.func.one_delay.sed $(HANDOFF_DIR)/dca_bank/dca_bank.func.SS.sdc \
	    > $(HANDOFF_WORK)/dca_bank.func.one_delay.SS.sdc
	! cmp -s $(HANDOFF_DIR)/dca_bank/dca_bank.func.SS.sdc $(HANDOFF_WORK)/dca_bank.func.one_delay.SS.sdc
	! $(BANK_SDC_CHECK) --mode func $(PROJECT_DIR)/constraints/dca_bank.func.sdc $(HANDOFF_WORK)/dca_bank.func.one_delay.%.sdc \
	    --corners SS --work $(HANDOFF_WORK)/dca_bank.check_one_delay > $(HANDOFF_WORK)/dca_bank.check_one_delay.log
	grep -m 3 "differs by" $(HANDOFF_WORK)/dca_bank.check_one_delay.log
	mv $@.partial $@

$(HANDOFF_WORK)/dca_top.sdc_check.rpt: $(call handoff_sdc,dca_top) $(PROJECT_DIR)/scripts/check_standalone_sdc.py \
		$(HANDOFF_CASES)/dca_top.func.one_delay.sed
	$(TOP_SDC_CHECK) $(foreach mode,$(HANDOFF_MODES),--mode $(mode) $(PROJECT_DIR)/constraints/dca_top.$(mode).sdc \
	    $(HANDOFF_DIR)/dca_top/dca_top.$(mode).%.sdc) --work $(HANDOFF_WORK)/dca_top.check --report $@.partial
	sed -f $(HANDOFF_CASES)/dca_top.func.one_delay.sed $(HANDOFF_DIR)/dca_top/dca_top.func.SS.sdc \
	    > $(HANDOFF_WORK)/dca_top.func.one_delay.SS.sdc
	! cmp -s $(HANDOFF_DIR)/dca_top/dca_top.func.SS.sdc $(HANDOFF_WORK)/dca_top.func.one_delay.SS.sdc
	! $(TOP_SDC_CHECK) --mode func $(PROJECT_DIR)/constraints/dca_top.func.sdc $(HANDOFF_WORK)/dca_top.func.one_delay.%.sdc \
	    --corners SS --work $(HANDOFF_WORK)/dca_top.check_one_delay > $(HANDOFF_WORK)/dca_top.check_one_delay.log
	grep -m 3 "differs by" $(HANDOFF_WORK)/dca_top.check_one_delay.log
	mv $@.partial $@

# WITHDRAWN SRAM SHAPE
# Every handed-off view of a level, netlist and GDS included, is searched for the 256x128 shape. The
# scripts are left out, because they name the shape in order to remove it.
$(HANDOFF_WORK)/%.no_256x128.rpt: $(PROJECT_DIR)/scripts/check_no_256x128.py
	mkdir -p $(dir $@)
	$(PYTHON) $(PROJECT_DIR)/scripts/check_no_256x128.py $(call handoff_views,$*) $(call handoff_sdc,$*) > $@.partial \
	    || { cat $@.partial; exit 1; }
	cat $@.partial && mv $@.partial $@

$(HANDOFF_WORK)/dca_bank.no_256x128.rpt: $(call handoff_views,dca_bank) $(call handoff_sdc,dca_bank)
$(HANDOFF_WORK)/dca_top.no_256x128.rpt: $(call handoff_views,dca_top) $(call handoff_sdc,dca_top)

# MANIFEST
$(HANDOFF_DIR)/%/manifest.sha256: $(HANDOFF_WORK)/%.no_256x128.rpt $(HANDOFF_WORK)/%.sdc_check.rpt
	cd $(HANDOFF_DIR)/$* && sha256sum $(patsubst $(HANDOFF_DIR)/$*/%,%,$(call handoff_files,$*)) > manifest.sha256.partial
	mv $@.partial $@
	cat $@

$(HANDOFF_DIR)/dca_bank/manifest.sha256: $(call handoff_files,dca_bank)
$(HANDOFF_DIR)/dca_top/manifest.sha256: $(call handoff_files,dca_top)
