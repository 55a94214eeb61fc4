.PHONY: eco-src eco-synth

# PATCHED COPY
# The ECO of release 1.2 changes the top's RTL, the reference model and the testbench by the patches
# in eco/. They are applied to a copy under build/, so that rtl/, model/ and tb/ stay those of release
# 1.1 and make still rebuilds its layout. The copy's design file names the patched sources.
ECO_DIR := $(BUILD_DIR)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(addprefix $(PROJECT_DIR)/eco/,rtl.patch model.patch tb.patch)
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_SOURCES := $(wildcard $(PROJECT_DIR)/rtl/*.sv) $(wildcard $(PROJECT_DIR)/tb/*.sv) \
	$(wildcard $(PROJECT_DIR)/model/*.py) $(PROJECT_DIR)/design.json

eco-src: $(ECO_DESIGN)
$(ECO_DESIGN): $(call content,eco_src,$(ECO_PATCHES) $(ECO_SOURCES) $(PROJECT_DIR)/eco/eco.mk)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(PROJECT_DIR)/model $(ECO_SRC)/
	rm -rf $(ECO_SRC)/model/__pycache__
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON) -c "import json; \
	    design = json.load(open('$(PROJECT_DIR)/design.json')); \
	    src = '$(patsubst $(PROJECT_DIR)/%,%,$(ECO_SRC))/'; \
	    design['files'] = [src + name for name in design['files']]; \
	    design['bench']['files'] = [src + name for name in design['bench']['files']]; \
	    json.dump(design, open('$@', 'w'), indent=2)"

ECO_RTL = $(addprefix $(PROJECT_DIR)/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))" 2>/dev/null))

# PATCHED SYNTHESIS
# The patched RTL is synthesized as release 1.1's was. Its netlist is what the ECO'd layout is proved
# against, and the source of any gate that the ECO takes over.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/dca_top.v

eco-synth: $(ECO_SYNTH_NETLIST)
$(ECO_SYNTH_NETLIST): $(ECO_DESIGN) $(call content,eco_synth,$(TOP_SDC_FUNC) $(TOOLS_DIR)/synth.tcl) $(PLATFORM_STAMP)
	export SYNTH_BLACKBOX=dca_bank; \
	$(call synthesize,dca_top,$(ECO_SYNTH_DIR),$(TOP_SDC_FUNC),$(TOP_MACROS),$(ECO_RTL),$(BANK_DONT_USE))
	grep -E "^(cells|registers|area|worst slack)" $(ECO_SYNTH_DIR)/results.rpt

# ECO ON THE ROUTED TOP
# The stage starts from release 1.1's routed top as make builds it, in a flow variant of its own, and
# finishes and streams the result as the top's own stages do.
ECO_TOP_VARIANT := eco
ECO_TOP_RESULTS := $(TOP_DIR)/results/asap7/dca_top/$(ECO_TOP_VARIANT)
ECO_TOP_REPORTS := $(TOP_DIR)/reports/asap7/dca_top/$(ECO_TOP_VARIANT)
ECO_TOP_LOGS := $(TOP_DIR)/logs/asap7/dca_top/$(ECO_TOP_VARIANT)
ECO_TOP_FLOW = $(TOP_FLOW) FLOW_VARIANT=$(ECO_TOP_VARIANT)
ECO_ROUTED_DB := $(ECO_TOP_RESULTS)/5_route.odb

.PHONY: eco-route eco-gds
# The open tool's extraction of a DEF, for hold: $(call eco_extract,DEF,SPEF,LOG)
ECO_EXTRACT_SCRIPT := $(TOP_FLOW_DIR)/eco_extract.tcl
eco_extract = ECO_LEFS='$(TOP_LEFS)' ECO_DEF=$(1) ECO_SPEF=$(2) PLATFORM_DIR=$(PLATFORM_COPY) \
	ECO_UNITS_LIB=$(PLATFORM_COPY)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz \
	RCX_RULES=$(PLATFORM_COPY)/rcx_patterns.rules \
	openroad -exit -no_init -no_splash -threads $(TOP_THREADS) $(ECO_EXTRACT_SCRIPT) > $(3) 2>&1 \
	|| { tail -20 $(3); exit 1; }; test -s $(2)

# The gates go in first (eco.tcl), then the ends that the open tool's extraction puts under the hold
# margin get a delay cell each (eco_hold.tcl), and the result is extracted and reported once more.
ECO_LAYOUT_SCRIPTS := $(foreach step,eco eco_common eco_extract eco_hold,$(TOP_FLOW_DIR)/$(step).tcl)
eco-route: $(ECO_ROUTED_DB)
$(ECO_ROUTED_DB): $(TOP_ROUTED_DB) $(call content,eco_layout,$(ECO_LAYOUT_SCRIPTS) $(TOP_FLOW_DIR)/config.mk \
	    $(TOP_FLOW_DIR)/route.mk)
	rm -rf $(ECO_TOP_RESULTS) $(ECO_TOP_REPORTS) $(ECO_TOP_LOGS)
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_DIR)
	cp $(TOP_ROUTED_DB) $(ECO_TOP_RESULTS)/5_0_start.odb
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_TOP_RESULTS)/5_route.sdc
	$(ECO_TOP_FLOW) run RUN_SCRIPT=$(TOP_FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_5_eco \
	    > $(ECO_DIR)/layout.log 2>&1 || { tail -30 $(ECO_DIR)/layout.log; exit 1; }
	sed -n '/^cells added/,/^run time/p' $(ECO_TOP_REPORTS)/5_5_eco.rpt | grep -v '^  '
	$(call eco_extract,$(ECO_TOP_RESULTS)/5_5_eco.def,$(ECO_TOP_RESULTS)/5_5_eco.spef,$(ECO_DIR)/extract_eco.log)
	$(ECO_TOP_FLOW) run RUN_SCRIPT=$(TOP_FLOW_DIR)/eco_hold.tcl RUN_LOG_NAME_STEM=5_6_hold \
	    ECO_SPEF=$(ECO_TOP_RESULTS)/5_5_eco.spef > $(ECO_DIR)/hold.log 2>&1 || { tail -30 $(ECO_DIR)/hold.log; exit 1; }
	sed -n '/^cells added/,$$p' $(ECO_TOP_REPORTS)/5_6_hold.rpt | grep -v '^  '
	$(call eco_extract,$(ECO_TOP_RESULTS)/5_6_hold.def,$(ECO_TOP_RESULTS)/5_6_hold.spef,$(ECO_DIR)/extract_hold.log)
	$(ECO_TOP_FLOW) run RUN_SCRIPT=$(TOP_FLOW_DIR)/eco_hold.tcl RUN_LOG_NAME_STEM=5_7_check ECO_CHECK_ONLY=1 \
	    ECO_INPUT=5_6_hold.odb ECO_SPEF=$(ECO_TOP_RESULTS)/5_6_hold.spef ECO_REPORT=$(ECO_TOP_REPORTS)/5_7_check.rpt \
	    > $(ECO_DIR)/check.log 2>&1 || { tail -30 $(ECO_DIR)/check.log; exit 1; }
	cat $(ECO_TOP_REPORTS)/5_7_check.rpt
	cp $(ECO_TOP_RESULTS)/5_6_hold.odb $@

ECO_FINAL_DIR := $(BUILD_DIR)/dca_top_eco/final
ECO_FINAL_DEF := $(ECO_FINAL_DIR)/dca_top.def
ECO_FINAL_GDS := $(ECO_FINAL_DIR)/dca_top.gds
ECO_FINAL_NETLIST := $(ECO_FINAL_DIR)/dca_top.v

eco-gds: $(ECO_FINAL_GDS)
$(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(ECO_FINAL_NETLIST) &: $(ECO_ROUTED_DB) $(TOP_BANK_GDS) $(BANK_KLAYOUT_TECH) \
		$(TOP_FLOW_DIR)/final_report.tcl
	$(ECO_TOP_FLOW) do-finish PRE_FINAL_REPORT_TCL=$(TOP_FLOW_DIR)/final_report.tcl \
	    > $(ECO_DIR)/finish.log 2>&1 || { tail -30 $(ECO_DIR)/finish.log; exit 1; }
	$(ECO_TOP_FLOW) do-gds KLAYOUT_TECH_FILE=$(BANK_KLAYOUT_TECH) > $(ECO_DIR)/gds.log 2>&1 \
	    || { tail -30 $(ECO_DIR)/gds.log; exit 1; }
	mkdir -p $(ECO_FINAL_DIR)
	cp $(ECO_TOP_RESULTS)/6_final.def $(ECO_FINAL_DEF)
	cp $(ECO_TOP_RESULTS)/6_final.v $(ECO_FINAL_NETLIST)
	cp $(ECO_TOP_RESULTS)/6_final.gds $(ECO_FINAL_GDS)

# SIGN-OFF OF THE ECO'D TOP
# The ECO's configuration judges the ECO'd layout against the patched RTL and bench, with release
# 1.1's final top as the frozen start.
.PHONY: eco-signoff eco-scan-sim
eco-signoff: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(ECO_SYNTH_NETLIST) $(ECO_DESIGN) $(TOP_FINAL_DEF) $(BANK_VIEWS)
	cd $(PROJECT_DIR) && signoff run signoff/dca_top_eco.toml -j $(TOP_SIGNOFF_CORES) $(SIGNOFF_ARGS) \
	    --out $(BUILD_DIR)/signoff/dca_top_eco

# The chains of the ECO'd netlist are flushed as the top's are, and once more with one chain cut.
eco-scan-sim: $(ECO_FINAL_NETLIST) $(PROJECT_DIR)/scripts/scan_shift_sim.py $(PROJECT_DIR)/tests/scan/scan_shift_top_tb.sv
	$(TOP_SCAN_SIM) --netlist $(ECO_FINAL_NETLIST) --work $(ECO_DIR)/scan_routed
	$(TOP_SCAN_SIM) --netlist $(ECO_FINAL_NETLIST) --work $(ECO_DIR)/scan_routed_cut --cut

# The checks across the levels, on the ECO'd top with the sign-off's extraction of it and the patched
# RTL. They run after eco-signoff, whose parasitics the flat timing reads.
ECO_LEVEL_CHECKS := vt-all cells-all no-256x128 channels-all flat-timing clock-skew four-state
ECO_LEVEL_VARS = LEVELS_TOP_FINAL_DIR=$(ECO_FINAL_DIR) LEVELS_DIR=$(ECO_DIR)/levels \
	LEVELS_TOP_SPEF_DIR=$(BUILD_DIR)/signoff/dca_top_eco/parasitics LEVELS_TOP_SPEF_NAME=%.spef \
	LEVELS_RESET_RTL='$(ECO_RTL)'
.PHONY: $(addprefix eco-,$(ECO_LEVEL_CHECKS))
$(addprefix eco-,$(ECO_LEVEL_CHECKS)): eco-%: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory $* $(ECO_LEVEL_VARS)

# PICTURE OF THE ECO REGION
.PHONY: eco-picture
eco-picture: $(ECO_DIR)/dca_top_eco.region.png
$(ECO_DIR)/dca_top_eco.region.png: $(ECO_FINAL_DEF) $(TOP_FLOW_DIR)/eco_image.tcl
	QT_QPA_PLATFORM=offscreen TOP_PLATFORM_DIR=$(PLATFORM_COPY) TOP_BANK_LEF=$(TOP_BANK_LEF) TOP_DEF=$< \
	    TOP_IMAGE=$@ openroad -gui -exit -no_init $(TOP_FLOW_DIR)/eco_image.tcl > $(ECO_DIR)/picture.log 2>&1 \
	    || { tail -5 $(ECO_DIR)/picture.log; exit 1; }
