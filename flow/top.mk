.PHONY: top-floorplan top-place top-cuts top-channels top-picture top-routed-picture top-routability top-ci

# TOP INPUTS
# The top is laid out around the partition's abstract, and its netlist holds dca_bank as a black box.
TOP_DIR := $(BUILD_DIR)/top_flow
TOP_FLOW_DIR := $(PROJECT_DIR)/flow/dca_top
TOP_THREADS ?= 4
TOP_NETLIST ?= $(BUILD_DIR)/dca_top/synth/dca_top.v
TOP_SDC := $(PROJECT_DIR)/constraints/dca_top.func.sdc
TOP_BANK_LEF ?= $(BUILD_DIR)/dca_bank/views/dca_bank.lef
TOP_BANK_LIB ?= $(BUILD_DIR)/dca_bank/views/dca_bank_SS.lib
TOP_BANK_CHAINS ?= $(BUILD_DIR)/dca_bank/reports/asap7/dca_bank/base/scan_chains.rpt
$(BUILD_DIR)/dca_bank/reports/asap7/dca_bank/base/scan_chains.rpt: $(BANK_PLACED_DB) ;
top_setting = $(shell sed -n 's/^export $(1) *= *//p' $(TOP_FLOW_DIR)/config.mk)
TOP_ROUTE_ADJUSTMENT := $(call top_setting,ROUTING_LAYER_ADJUSTMENT)

TOP_RESULTS := $(TOP_DIR)/results/asap7/dca_top/base
TOP_LOGS := $(TOP_DIR)/logs/asap7/dca_top/base
TOP_BANK_FAST_LIB ?= $(BUILD_DIR)/dca_bank/views/dca_bank_FF.lib
TOP_BANK_GDS ?= $(BUILD_DIR)/dca_bank/final/dca_bank.gds
TOP_FAST_MACRO_LIB := $(TOP_DIR)/views/fakeregfile_64x64.fast.lib
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_FLOW_DIR)/config.mk WORK_HOME=$(TOP_DIR) NUM_CORES=$(TOP_THREADS) \
	PLATFORM_DIR=$(PLATFORM_COPY) SYNTH_NETLIST_FILES=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) \
	BANK_LEF=$(TOP_BANK_LEF) BANK_LIB=$(TOP_BANK_LIB) BANK_FAST_LIB=$(TOP_BANK_FAST_LIB) BANK_GDS=$(TOP_BANK_GDS) \
	TOP_FAST_MACRO_LIB=$(TOP_FAST_MACRO_LIB) TOP_BANK_CHAINS=$(TOP_BANK_CHAINS) $(FLOW_ENGINE) \
	DONT_USE_CELLS='$(LAYOUT_DONT_USE)' SKIP_REPORT_METRICS=1 \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc
TOP_EXPORT = $(TOP_FLOW) run RUN_SCRIPT=$(TOP_FLOW_DIR)/export.tcl
TOP_LEFS = $(PLATFORM_COPY)/lef/asap7_tech_1x_201209.lef $(PLATFORM_COPY)/lef/fakeregfile_64x64.lef $(TOP_BANK_LEF) \
	$(foreach vt,R L SL,$(PLATFORM_COPY)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# A library name can be read once in a session, so the fast corner reads a renamed copy of the
# merge SRAM's typical view.
$(TOP_FAST_MACRO_LIB): $(PLATFORM_STAMP)
	mkdir -p $(dir $@)
	sed '1s/^library(\(.*\))/library(\1_fast)/' $(PLATFORM_COPY)/lib/NLDM/fakeregfile_64x64.lib > $@
	grep -q "_fast" $@

# TOP FLOORPLAN
# The flow starts from the synthesized netlist: the first stage's files are put in place and marked
# old, so that the flow's own synthesis never runs.
TOP_FLOORPLAN_DB := $(TOP_RESULTS)/2_floorplan.odb
TOP_FLOORPLAN_DEF := $(TOP_DIR)/dca_top.floorplan.def
top-floorplan: $(TOP_FLOORPLAN_DEF)
TOP_PLACE_SCRIPTS := $(foreach step,outline floorplan partitions pins macros tapcell pdn pdn_finish bumps fastroute port_buffers scan_stitch,$(TOP_FLOW_DIR)/$(step).tcl) \
	$(PROJECT_DIR)/flow/pin_edge_vias.tcl
$(TOP_FLOORPLAN_DB): $(call content,top_place,$(TOP_NETLIST) $(TOP_SDC) $(TOP_BANK_LEF) $(TOP_BANK_LIB) $(TOP_BANK_FAST_LIB) \
		$(TOP_BANK_CHAINS) $(TOP_FAST_MACRO_LIB) $(TOP_PLACE_SCRIPTS) $(TOP_FLOW_DIR)/config.mk \
		$(PROJECT_DIR)/flow/dca_bank/scan_swap.tcl) $(PLATFORM_STAMP)
	rm -rf $(TOP_DIR)/results $(TOP_DIR)/logs $(TOP_DIR)/reports $(TOP_DIR)/objects
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) $@ > $(TOP_DIR)/floorplan.log 2>&1 || { tail -30 $(TOP_DIR)/floorplan.log; exit 1; }
	sed -n '/^dca_top outline/,/aspect ratio/p' $(TOP_LOGS)/2_1_floorplan.log
	cp $(TOP_RESULTS)/bump_sources.toml $(TOP_DIR)/dca_top.bumps.toml

$(TOP_FLOORPLAN_DEF): $(TOP_FLOORPLAN_DB) $(TOP_FLOW_DIR)/export.tcl
	$(TOP_EXPORT) RUN_LOG_NAME_STEM=export_floorplan TOP_STAGE=2_floorplan TOP_DEF=$@ \
	    TOP_REPORT=$(TOP_DIR)/floorplan.rpt TOP_PATHS=$(TOP_DIR)/floorplan_paths.rpt \
	    > $(TOP_DIR)/export_floorplan.log 2>&1 || { tail -20 $(TOP_DIR)/export_floorplan.log; exit 1; }
	cat $(TOP_DIR)/floorplan.rpt

# TOP PLACEMENT
# Global placement, where the scan chains are stitched, then the flow's repair of slew, load and
# fanout, detailed placement, and a timing repair on the placed design. The repaired database is the
# clock tree's start.
TOP_GP_DB := $(TOP_RESULTS)/3_3_place_gp.odb
TOP_PLACED_DB := $(TOP_RESULTS)/3_6_place_repair_timing.odb
TOP_GP_DEF := $(TOP_DIR)/dca_top.gp.def
TOP_PLACED_DEF := $(TOP_DIR)/dca_top.placed.def
top-place: $(TOP_PLACED_DEF)
$(TOP_GP_DB): $(TOP_FLOORPLAN_DB)
	$(TOP_FLOW) $@ > $(TOP_DIR)/place.log 2>&1 || { tail -30 $(TOP_DIR)/place.log; exit 1; }

$(TOP_PLACED_DB): $(TOP_GP_DB)
	$(TOP_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing \
	    >> $(TOP_DIR)/place.log 2>&1 || { tail -30 $(TOP_DIR)/place.log; exit 1; }
	cp $@ $(TOP_RESULTS)/3_place.odb

$(TOP_GP_DEF): $(TOP_GP_DB) $(TOP_FLOW_DIR)/export.tcl
	$(TOP_EXPORT) RUN_LOG_NAME_STEM=export_gp TOP_STAGE=3_3_place_gp TOP_DEF=$@ \
	    TOP_REPORT=$(TOP_DIR)/gp.rpt TOP_PATHS=$(TOP_DIR)/gp_paths.rpt \
	    > $(TOP_DIR)/export_gp.log 2>&1 || { tail -20 $(TOP_DIR)/export_gp.log; exit 1; }
	grep -h "GPL-1019\|GPL-0047" $(TOP_LOGS)/3_3_place_gp.log | tail -2 >> $(TOP_DIR)/gp.rpt
	cat $(TOP_DIR)/gp.rpt

$(TOP_PLACED_DEF): $(TOP_PLACED_DB) $(TOP_GP_DEF) $(TOP_FLOW_DIR)/export.tcl
	$(TOP_EXPORT) RUN_LOG_NAME_STEM=export_place TOP_STAGE=3_6_place_repair_timing TOP_DEF=$@ \
	    TOP_REPORT=$(TOP_DIR)/placement.rpt TOP_PATHS=$(TOP_DIR)/placement_paths.rpt \
	    > $(TOP_DIR)/export_place.log 2>&1 || { tail -20 $(TOP_DIR)/export_place.log; exit 1; }
	cat $(TOP_DIR)/placement.rpt

# BAND CUTS
# Counted on the floorplan, where unplaced cells stand at the mean of their nets, and again after
# global placement.
top-cuts: $(TOP_DIR)/cuts.txt $(TOP_DIR)/cuts_placed.txt
$(TOP_DIR)/cuts.txt: $(TOP_FLOORPLAN_DEF) $(PROJECT_DIR)/scripts/count_band_cuts.py
	$(PYTHON) $(PROJECT_DIR)/scripts/count_band_cuts.py --def $< $(addprefix --lef ,$(TOP_LEFS)) \
	    --adjustment $(TOP_ROUTE_ADJUSTMENT) --output $@
$(TOP_DIR)/cuts_placed.txt: $(TOP_PLACED_DEF) $(PROJECT_DIR)/scripts/count_band_cuts.py
	$(PYTHON) $(PROJECT_DIR)/scripts/count_band_cuts.py --def $< $(addprefix --lef ,$(TOP_LEFS)) \
	    --adjustment $(TOP_ROUTE_ADJUSTMENT) --output $@

# TOP CHECKS AND PICTURES
top-channels: $(TOP_PLACED_DEF)
	$(PYTHON) $(PROJECT_DIR)/scripts/check_channels.py --def $< --lef $(TOP_BANK_LEF)

# The floorplan's DEF holds the soft partial blockages in front of the pin groups, which the DEF
# reader refuses with both keywords; the picture reads a copy that keeps them as partial only.
top-picture: $(TOP_DIR)/dca_top.floorplan.png $(TOP_DIR)/dca_top.placed.png
$(TOP_DIR)/dca_top.%.png: $(TOP_DIR)/dca_top.%.def $(TOP_FLOW_DIR)/image.tcl
	sed 's/+ SOFT + PARTIAL/+ PARTIAL/' $< > $(TOP_DIR)/picture.def
	QT_QPA_PLATFORM=offscreen TOP_PLATFORM_DIR=$(PLATFORM_COPY) TOP_BANK_LEF=$(TOP_BANK_LEF) TOP_DEF=$(TOP_DIR)/picture.def \
	    TOP_IMAGE=$@ openroad -exit -no_init $(TOP_FLOW_DIR)/image.tcl > $(TOP_DIR)/picture.log 2>&1

# The trial global route runs on a copy of the placed design and only reports; the flow's own global
# route comes after the clock tree.
top-routability: $(TOP_PLACED_DB)
	TOP_DB=$< TOP_FLOW_DIR=$(TOP_FLOW_DIR) TOP_ROUTABILITY_REPORT=$(TOP_DIR)/routability.rpt \
	    MIN_ROUTING_LAYER=$(call top_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call top_setting,MAX_ROUTING_LAYER) \
	    MIN_CLK_ROUTING_LAYER=$(call top_setting,MIN_CLK_ROUTING_LAYER) ROUTING_LAYER_ADJUSTMENT=$(TOP_ROUTE_ADJUSTMENT) \
	    $(PNR_EXE) -exit -no_init -threads $(TOP_THREADS) $(TOOLS_DIR)/top_routability.tcl > $(TOP_DIR)/routability.log 2>&1
	grep -h "GRT-904[0-9]\|^routable" $(TOP_DIR)/routability.log

top-ci: top-place top-cuts top-channels top-picture

# TOP CLOCK TREE AND ROUTING
# Each stage keeps its database, and make restarts from the first one whose inputs changed.
TOP_REPORTS := $(TOP_DIR)/reports/asap7/dca_top/base
TOP_CTS_DB := $(TOP_RESULTS)/4_cts.odb
TOP_GRT_DB := $(TOP_RESULTS)/5_1_grt.odb
TOP_ROUTED_DB := $(TOP_RESULTS)/5_route.odb

top-cts: $(TOP_CTS_DB)
$(TOP_CTS_DB): $(TOP_PLACED_DB) $(call content,top_cts,$(TOP_FLOW_DIR)/route.mk $(TOP_SDC) \
	    $(TOP_FLOW_DIR)/clock_tree.tcl $(TOP_FLOW_DIR)/clock_repair.tcl $(PROJECT_DIR)/flow/scan_order.tcl \
	    $(TOOLS_DIR)/hold_repair.tcl)
	$(TOP_FLOW) do-cts > $(TOP_DIR)/cts.log 2>&1 || { tail -30 $(TOP_DIR)/cts.log; exit 1; }
	grep "^clock tree" $(TOP_LOGS)/4_1_cts.log | tail -4
	head -1 $(TOP_REPORTS)/clock_tree.rpt

top-grt: $(TOP_GRT_DB)
$(TOP_GRT_DB): $(TOP_CTS_DB)
	$(TOP_FLOW) do-5_1_grt > $(TOP_DIR)/grt.log 2>&1 || { tail -30 $(TOP_DIR)/grt.log; exit 1; }
	grep -E "^Total +[0-9]" $(TOP_LOGS)/5_1_grt.log | tail -1

# The detailed route ends at 5_3_fillcell.odb, and the route repair makes 5_route.odb from it with
# the extracted parasitics, in place of a blanket slew margin at placement.
TOP_DETAILED_DB := $(TOP_RESULTS)/5_3_fillcell.odb
top-route: $(TOP_ROUTED_DB)
$(TOP_DETAILED_DB): $(TOP_GRT_DB) $(call content,top_route,$(TOP_FLOW_DIR)/route_repair.tcl)
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route.sdc > $(TOP_DIR)/route.log 2>&1 \
	    || { tail -30 $(TOP_DIR)/route.log; exit 1; }
	grep -E "violations|antenna" $(TOP_LOGS)/5_2_route.log | tail -3

TOP_REPAIRED_DB := $(TOP_RESULTS)/5_4_eco.odb
$(TOP_REPAIRED_DB): $(TOP_DETAILED_DB) $(call content,top_eco,$(ROUTE_ECO_FILES) $(TOP_FLOW_DIR)/route.mk $(TOOLS_DIR)/eco_trial.tcl)
	$(call route_eco,$(TOP_FLOW),$(TOP_RESULTS),$(TOP_REPORTS),$(TOP_DIR)/eco.log,)
	rm -f $(TOP_ROUTED_DB)

# HOLD PASS
# The route repair judges hold on the router's extraction, which read up to 5.5 ps better than the
# sign-off's on the worst path. Ends under the margin on the open tool's extraction get one delay cell
# each beside their register. The flow leaves out hold from scan_en, which the shift mode's sign-off
# times from the port's early budget of 0, so a second pass reads the shift mode's constraints and
# pads the scan-enable pins that it finds under the margin. The result is extracted and reported once
# more in both modes.
TOP_EXTRACT_SCRIPT := $(TOP_FLOW_DIR)/eco_extract.tcl
TOP_SDC_SHIFT := $(PROJECT_DIR)/constraints/dca_top.shift.sdc
# $(call top_extract,DEF,SPEF,LOG)
top_extract = ECO_LEFS='$(TOP_LEFS)' ECO_DEF=$(1) ECO_SPEF=$(2) PLATFORM_DIR=$(PLATFORM_COPY) \
	ECO_UNITS_LIB=$(PLATFORM_COPY)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz \
	RCX_RULES=$(PLATFORM_COPY)/rcx_patterns.rules \
	openroad -exit -no_init -no_splash -threads $(TOP_THREADS) $(TOP_EXTRACT_SCRIPT) > $(3) 2>&1 \
	|| { tail -20 $(3); exit 1; }; test -s $(2)
# $(call top_hold,STEM,LOG,SETTINGS)
top_hold = $(TOP_FLOW) run RUN_SCRIPT=$(TOP_FLOW_DIR)/eco_hold.tcl RUN_LOG_NAME_STEM=$(1) $(3) > $(2) 2>&1 \
	|| { tail -30 $(2); exit 1; }

TOP_HOLD_SCRIPTS := $(foreach step,hold_start eco_common eco_extract eco_hold,$(TOP_FLOW_DIR)/$(step).tcl)
$(TOP_ROUTED_DB): $(TOP_REPAIRED_DB) $(call content,top_hold,$(TOP_HOLD_SCRIPTS) $(TOP_SDC_SHIFT))
	rm -f $(addprefix $(TOP_RESULTS)/,5_4_eco.def 5_6_hold.odb 5_7_shift.odb 5_shift.sdc) \
	    $(addprefix $(TOP_REPORTS)/,5_6_hold.rpt 5_7_shift.rpt 5_8_check.rpt 5_8_check_shift.rpt)
	cp $(TOP_SDC_SHIFT) $(TOP_RESULTS)/5_shift.sdc
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_FLOW_DIR)/hold_start.tcl RUN_LOG_NAME_STEM=5_5_def \
	    HOLD_START_INPUT=5_4_eco.odb HOLD_START_DEF=$(TOP_RESULTS)/5_4_eco.def > $(TOP_DIR)/hold_def.log 2>&1 \
	    || { tail -30 $(TOP_DIR)/hold_def.log; exit 1; }
	$(call top_extract,$(TOP_RESULTS)/5_4_eco.def,$(TOP_RESULTS)/5_4_eco.spef,$(TOP_DIR)/extract_route.log)
	$(call top_hold,5_6_hold,$(TOP_DIR)/hold.log,ECO_INPUT=5_4_eco.odb ECO_SPEF=$(TOP_RESULTS)/5_4_eco.spef)
	sed -n '/^cells added/,$$p' $(TOP_REPORTS)/5_6_hold.rpt | grep -v '^  '
	$(call top_extract,$(TOP_RESULTS)/5_6_hold.def,$(TOP_RESULTS)/5_6_hold.spef,$(TOP_DIR)/extract_hold.log)
	$(call top_hold,5_7_shift,$(TOP_DIR)/hold_shift.log,ECO_INPUT=5_6_hold.odb ECO_SDC=5_shift.sdc \
	    ECO_HOLD_FROM=scan_en ECO_SPEF=$(TOP_RESULTS)/5_6_hold.spef ECO_OUTPUT=$(TOP_RESULTS)/5_7_shift.odb \
	    ECO_REPORT=$(TOP_REPORTS)/5_7_shift.rpt)
	sed -n '/^cells added/,$$p' $(TOP_REPORTS)/5_7_shift.rpt | grep -v '^  '
	$(call top_extract,$(TOP_RESULTS)/5_7_shift.def,$(TOP_RESULTS)/5_7_shift.spef,$(TOP_DIR)/extract_shift.log)
	$(call top_hold,5_8_check,$(TOP_DIR)/hold_check.log,ECO_CHECK_ONLY=1 ECO_INPUT=5_7_shift.odb \
	    ECO_SPEF=$(TOP_RESULTS)/5_7_shift.spef ECO_REPORT=$(TOP_REPORTS)/5_8_check.rpt)
	$(call top_hold,5_8_check_shift,$(TOP_DIR)/hold_check_shift.log,ECO_CHECK_ONLY=1 ECO_INPUT=5_7_shift.odb \
	    ECO_SDC=5_shift.sdc ECO_HOLD_FROM=scan_en ECO_SPEF=$(TOP_RESULTS)/5_7_shift.spef \
	    ECO_REPORT=$(TOP_REPORTS)/5_8_check_shift.rpt)
	cat $(TOP_REPORTS)/5_8_check.rpt $(TOP_REPORTS)/5_8_check_shift.rpt
	cp $(TOP_RESULTS)/5_7_shift.odb $@

# TOP FINISHING AND GDS
# Fill, the final DEF and netlist, and the GDS with the partitions' layout merged in. Sign-off reads
# the copies in final/.
TOP_FINAL_DIR := $(BUILD_DIR)/dca_top/final
TOP_FINAL_DEF := $(TOP_FINAL_DIR)/dca_top.def
TOP_FINAL_GDS := $(TOP_FINAL_DIR)/dca_top.gds
TOP_FINAL_NETLIST := $(TOP_FINAL_DIR)/dca_top.v

top-gds: $(TOP_FINAL_GDS)
$(TOP_FINAL_DEF) $(TOP_FINAL_GDS) $(TOP_FINAL_NETLIST) &: $(TOP_ROUTED_DB) $(TOP_BANK_GDS) $(BANK_KLAYOUT_TECH) \
		$(TOP_FLOW_DIR)/final_report.tcl
	$(TOP_FLOW) do-finish PRE_FINAL_REPORT_TCL=$(TOP_FLOW_DIR)/final_report.tcl \
	    > $(TOP_DIR)/finish.log 2>&1 || { tail -30 $(TOP_DIR)/finish.log; exit 1; }
	$(TOP_FLOW) do-gds KLAYOUT_TECH_FILE=$(BANK_KLAYOUT_TECH) > $(TOP_DIR)/gds.log 2>&1 \
	    || { tail -30 $(TOP_DIR)/gds.log; exit 1; }
	mkdir -p $(TOP_FINAL_DIR)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL_DEF)
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL_NETLIST)
	cp $(TOP_RESULTS)/6_final.gds $(TOP_FINAL_GDS)

# The placed and routed pictures, at resolutions that keep them small enough to commit.
top-routed-picture: $(TOP_DIR)/dca_top.routed.png
$(TOP_DIR)/dca_top.routed.png: export TOP_IMAGE_RESOLUTION = 0.4
$(TOP_DIR)/dca_top.placed.png: export TOP_IMAGE_RESOLUTION = 0.25
$(TOP_DIR)/dca_top.routed.def: $(TOP_FINAL_DEF)
	cp $< $@

# TOP HAND-OFF VIEWS
# LEF abstract, Liberty and SPEF at each corner, each corner in a session of its own, the netlist and
# the constraints that the views were written from.
TOP_VIEWS_DIR := $(BUILD_DIR)/dca_top/views
TOP_VIEWS := $(addprefix $(TOP_VIEWS_DIR)/,dca_top.lef dca_top.v \
	$(foreach label,SS FF TT,dca_top_$(label).lib dca_top_$(label).spef))

top-views: $(TOP_VIEWS)
$(TOP_VIEWS) &: $(TOP_FINAL_DEF) $(call content,top_views,$(TOP_FLOW_DIR)/views.tcl $(TOP_SDC))
	mkdir -p $(TOP_VIEWS_DIR)
	for view in slow:SS fast:FF typical:TT; do \
	    $(TOP_FLOW) run RUN_SCRIPT=$(TOP_FLOW_DIR)/views.tcl RUN_LOG_NAME_STEM=views.$${view#*:} \
	        CORNERS=$${view%:*} TOP_VIEW_LABEL=$${view#*:} TOP_VIEWS_DIR=$(TOP_VIEWS_DIR) TOP_SDC=$(TOP_SDC) \
	        TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(PLATFORM_COPY)/lib/NLDM/fakeregfile_64x64.lib $(BANK_VIEWS_DIR)/dca_bank_TT.lib' \
	        > $(TOP_DIR)/views.$${view#*:}.log 2>&1 || { tail -20 $(TOP_DIR)/views.$${view#*:}.log; exit 1; }; \
	done
	ls -l $(TOP_VIEWS)
