.PHONY: top-floorplan top-place top-cuts top-channels top-picture top-routability top-ci

# TOP INPUTS
# The top is laid out around the partition's abstract, and its netlist holds dca_bank as a black box.
TOP_DIR := $(BUILD_DIR)/top_flow
TOP_FLOW_DIR := $(PROJECT_DIR)/flow/dca_top
TOP_THREADS ?= 4
TOP_NETLIST ?= $(BUILD_DIR)/dca_top/synth/dca_top.v
TOP_SDC := $(PROJECT_DIR)/constraints/dca_top.func.sdc
TOP_BANK_LEF ?= $(BUILD_DIR)/dca_bank/views/dca_bank.lef
TOP_BANK_LIB ?= $(BUILD_DIR)/dca_bank/views/dca_bank_SS.lib
top_setting = $(shell sed -n 's/^export $(1) *= *//p' $(TOP_FLOW_DIR)/config.mk)
TOP_ROUTE_ADJUSTMENT := $(call top_setting,ROUTING_LAYER_ADJUSTMENT)

TOP_RESULTS := $(TOP_DIR)/results/asap7/dca_top/base
TOP_LOGS := $(TOP_DIR)/logs/asap7/dca_top/base
TOP_DONT_USE := DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_FLOW_DIR)/config.mk WORK_HOME=$(TOP_DIR) NUM_CORES=$(TOP_THREADS) \
	PLATFORM_DIR=$(PLATFORM_COPY) SYNTH_NETLIST_FILES=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) \
	BANK_LEF=$(TOP_BANK_LEF) BANK_LIB=$(TOP_BANK_LIB) $(FLOW_ENGINE) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' SKIP_REPORT_METRICS=1 \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc
TOP_EXPORT = $(TOP_FLOW) run RUN_SCRIPT=$(TOP_FLOW_DIR)/export.tcl
TOP_LEFS = $(PLATFORM_COPY)/lef/asap7_tech_1x_201209.lef $(PLATFORM_COPY)/lef/fakeregfile_64x64.lef $(TOP_BANK_LEF) \
	$(foreach vt,R L SL,$(PLATFORM_COPY)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# TOP FLOORPLAN
# The flow starts from the synthesized netlist: the first stage's files are put in place and marked
# old, so that the flow's own synthesis never runs.
TOP_FLOORPLAN_DB := $(TOP_RESULTS)/2_floorplan.odb
TOP_FLOORPLAN_DEF := $(TOP_DIR)/dca_top.floorplan.def
top-floorplan: $(TOP_FLOORPLAN_DEF)
$(TOP_FLOORPLAN_DB): $(TOP_NETLIST) $(TOP_SDC) $(TOP_BANK_LEF) $(TOP_BANK_LIB) $(PLATFORM_COPY)/config.mk \
		$(wildcard $(TOP_FLOW_DIR)/*.tcl) $(TOP_FLOW_DIR)/config.mk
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

# TOP GLOBAL PLACEMENT
TOP_PLACED_DB := $(TOP_RESULTS)/3_3_place_gp.odb
TOP_PLACED_DEF := $(TOP_DIR)/dca_top.gp.def
top-place: $(TOP_PLACED_DEF)
$(TOP_PLACED_DB): $(TOP_FLOORPLAN_DB)
	$(TOP_FLOW) $@ > $(TOP_DIR)/place.log 2>&1 || { tail -30 $(TOP_DIR)/place.log; exit 1; }

$(TOP_PLACED_DEF): $(TOP_PLACED_DB) $(TOP_FLOW_DIR)/export.tcl
	$(TOP_EXPORT) RUN_LOG_NAME_STEM=export_place TOP_STAGE=3_3_place_gp TOP_DEF=$@ \
	    TOP_REPORT=$(TOP_DIR)/placement.rpt TOP_PATHS=$(TOP_DIR)/placement_paths.rpt \
	    > $(TOP_DIR)/export_place.log 2>&1 || { tail -20 $(TOP_DIR)/export_place.log; exit 1; }
	grep -h "GPL-1019\|GPL-0047" $(TOP_LOGS)/3_3_place_gp.log | tail -2 >> $(TOP_DIR)/placement.rpt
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

top-picture: $(TOP_DIR)/dca_top.floorplan.png $(TOP_DIR)/dca_top.gp.png
$(TOP_DIR)/dca_top.%.png: $(TOP_DIR)/dca_top.%.def $(TOP_FLOW_DIR)/image.tcl
	QT_QPA_PLATFORM=offscreen TOP_PLATFORM_DIR=$(PLATFORM_COPY) TOP_BANK_LEF=$(TOP_BANK_LEF) TOP_DEF=$< \
	    TOP_IMAGE=$@ openroad -exit -no_init $(TOP_FLOW_DIR)/image.tcl > $(TOP_DIR)/picture.log 2>&1

# The trial global route needs legal cells, so it runs after the flow's detailed placement, on a copy
# of the design, and only reports; the flow's own global route comes after the clock tree.
TOP_LEGAL_DB := $(TOP_RESULTS)/3_place.odb
$(TOP_LEGAL_DB): $(TOP_PLACED_DB)
	$(TOP_FLOW) $@ > $(TOP_DIR)/legalize.log 2>&1 || { tail -30 $(TOP_DIR)/legalize.log; exit 1; }

top-routability: $(TOP_LEGAL_DB)
	TOP_DB=$< TOP_FLOW_DIR=$(TOP_FLOW_DIR) TOP_ROUTABILITY_REPORT=$(TOP_DIR)/routability.rpt \
	    MIN_ROUTING_LAYER=$(call top_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call top_setting,MAX_ROUTING_LAYER) \
	    MIN_CLK_ROUTING_LAYER=$(call top_setting,MIN_CLK_ROUTING_LAYER) ROUTING_LAYER_ADJUSTMENT=$(TOP_ROUTE_ADJUSTMENT) \
	    $(PNR_EXE) -exit -no_init -threads $(TOP_THREADS) $(TOOLS_DIR)/top_routability.tcl > $(TOP_DIR)/routability.log 2>&1
	grep -h "GRT-904[0-9]\|^routable" $(TOP_DIR)/routability.log

top-ci: top-place top-cuts top-channels top-picture
