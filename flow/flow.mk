ifndef PROJECT_DIR
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
BUILD_DIR ?= $(PROJECT_DIR)/build
FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8
PYTHON ?= python3
ifndef SYNTH_EXE
include $(PROJECT_DIR)/tools/tools.mk
endif
include $(PROJECT_DIR)/flow/route_eco.mk

.PHONY: platform bank-synth bank-place bank-abstract bank-picture bank-routed-picture bank-early bank-equiv bank-floorplan-check bank-vt bank-no-256x128 bank-ci \
	bank-cts bank-grt bank-route bank-gds bank-views bank-timing bank-power-sources bank-scan-sim bank-signoff

# CONTENT STAMPS
# Make compares dates, so a stage depends on a stamp that holds its inputs' checksums and is rewritten
# only when they change. A file that is copied or touched, or rebuilt the same, then restarts nothing.
STAMP_DIR := $(BUILD_DIR)/stamps
.PHONY: FORCE
FORCE:

# $(call content,NAME,FILES) gives the stamp of FILES, which are made first if they have a rule.
content = $(STAMP_DIR)/$(1).sha$(eval STAMP_FILES_$(1) := $(2))$(eval $(STAMP_DIR)/$(1).sha: $(2))
$(STAMP_DIR)/%.sha: FORCE
	@mkdir -p $(STAMP_DIR)
	@sha256sum $(STAMP_FILES_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# PLATFORM COPY
# The stamp holds the checksums of the copy itself.
PLATFORM_COPY := $(BUILD_DIR)/platform/asap7
PLATFORM_STAMP := $(PLATFORM_COPY).done
platform: $(PLATFORM_STAMP)
$(PLATFORM_COPY)/config.mk: $(PLATFORM_STAMP) ;
$(PLATFORM_STAMP): $(call content,platform_scripts,$(PROJECT_DIR)/scripts/make_platform.py $(PROJECT_DIR)/scripts/check_no_256x128.py)
	mkdir -p $(dir $@)
	$(PYTHON) $(PROJECT_DIR)/scripts/make_platform.py --out $(PLATFORM_COPY) > $(PLATFORM_COPY).log
	tail -1 $(PLATFORM_COPY).log
	cd $(PLATFORM_COPY) && find . -type f | LC_ALL=C sort | xargs sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# BANK SYNTHESIS
BANK_DIR := $(BUILD_DIR)/dca_bank
BANK_FLOW_DIR := $(PROJECT_DIR)/flow/dca_bank
BANK_MACROS := fakeram_256x64 fakeram7_64x256
BANK_RTL = $(PROJECT_DIR)/rtl/dca_pkg.sv $(sort $(wildcard $(PROJECT_DIR)/rtl/dca_bank*.sv)) \
	$(PROJECT_DIR)/rtl/dca_sram_data.sv $(PROJECT_DIR)/rtl/dca_sram_tag.sv $(PROJECT_DIR)/rtl/dca_clock_gate.sv
BANK_SDC_FUNC := $(PROJECT_DIR)/constraints/dca_bank.func.sdc
BANK_NETLIST := $(BANK_DIR)/synth/dca_bank.v

# Scan replaces DFFHQN by SDFH, so the flops without a scan twin (the Q-output DFFHQx4, falling-edge
# and asynchronous flops) and the latches are barred. Scan flops come from the flow and clock gates
# from the RTL alone. The smallest drives are barred as the platform does, to ease routing.
BANK_DONT_USE := DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*

# The layout bars the same cells but for the two largest RVT delay cells, which hold repair takes. An
# HB4xp67 gives some 34 ps at the fast corner, where a BUFx2 gives 13, so a short path needs fewer
# cells. The smaller delay cells give no more than a buffer, and the repair would take them first.
LAYOUT_DONT_USE := DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG* *x1p*_ASAP7* \
	A2O1A1*xp*_ASAP7* AOI*xp*_ASAP7* FILLERxp*_ASAP7* HAxp*_ASAP7* INVxp*_ASAP7* MAJIxp*_ASAP7* \
	NAND*xp*_ASAP7* NOR*xp*_ASAP7* O2A1O1*xp*_ASAP7* OAI*xp*_ASAP7* XNOR2xp*_ASAP7* XOR2xp*_ASAP7* \
	HB1xp67_ASAP7* HB2xp67_ASAP7* HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_SL HB*xp67_ASAP7_75t_SRAM

bank-synth: $(BANK_NETLIST)
$(BANK_NETLIST): $(call content,bank_rtl,$(BANK_RTL) $(BANK_SDC_FUNC) $(TOOLS_DIR)/synth.tcl) $(PLATFORM_STAMP)
	$(call synthesize,dca_bank,$(BANK_DIR)/synth,$(BANK_SDC_FUNC),$(BANK_MACROS),$(BANK_RTL),$(BANK_DONT_USE))
	grep -E "^(cells|registers|area|worst slack)" $(BANK_DIR)/synth/results.rpt

# BANK OUTLINE
BANK_OUTLINE := $(BANK_DIR)/outline.mk
include $(BANK_FLOW_DIR)/floorplan.mk
$(BANK_OUTLINE): $(call content,bank_netlist,$(BANK_NETLIST) $(BANK_FLOW_DIR)/outline.py $(BANK_FLOW_DIR)/floorplan.mk)
	$(PYTHON) $(BANK_FLOW_DIR)/outline.py --netlist $(BANK_NETLIST) \
	    --lef $(foreach vt,R L SL,$(PLATFORM_COPY)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	          $(foreach macro,$(BANK_MACROS),$(PLATFORM_COPY)/lef/$(macro).lef) \
	    --utilization $(BANK_UTILIZATION) --channel $(BANK_DATA_CHANNEL) --pair-gap $(BANK_PAIR_GAP) \
	    --edge-gap $(BANK_EDGE_GAP) --band $(BANK_REGISTER_BAND) --margin $(BANK_CORE_MARGIN) \
	    --out $@ | tee $(BANK_DIR)/outline.rpt

# FAST-CORNER MACRO VIEWS
# The macros have a typical view only, which both corners use. A library name can be read once in a
# session, so the fast corner reads a renamed copy.
BANK_FAST_MACRO_LIBS := $(foreach macro,$(BANK_MACROS),$(BANK_DIR)/views/$(macro).fast.lib)
$(BANK_DIR)/views/%.fast.lib: $(PLATFORM_STAMP)
	mkdir -p $(dir $@)
	sed '1s/^library(\(.*\))/library(\1_fast)/' $(PLATFORM_COPY)/lib/NLDM/$*.lib > $@

# BANK LAYOUT THROUGH PLACEMENT
# The flow starts from the synthesized netlist: the first stage's files are put in place and marked
# old, so that the flow's own synthesis never runs.
BANK_RESULTS := $(BANK_DIR)/results/asap7/dca_bank/base
BANK_PLACED_DB := $(BANK_RESULTS)/3_place.odb
BANK_PLACED_DEF := $(BANK_DIR)/dca_bank.placed.def
BANK_PLACED_NETLIST := $(BANK_DIR)/dca_bank.placed.v
BANK_EQUIV_NETLIST := $(BANK_DIR)/dca_bank.placed.noscan.v
BANK_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(BANK_FLOW_DIR)/config.mk WORK_HOME=$(BANK_DIR) NUM_CORES=$(FLOW_THREADS) \
	PROJECT_DIR=$(PROJECT_DIR) BANK_FLOW_DIR=$(BANK_FLOW_DIR) BANK_PLATFORM_DIR=$(PLATFORM_COPY) \
	BANK_NETLIST=$(BANK_NETLIST) BANK_OUTLINE=$(BANK_OUTLINE) BANK_FAST_MACRO_LIBS='$(BANK_FAST_MACRO_LIBS)' \
	$(FLOW_ENGINE) \
	DONT_USE_CELLS='$(LAYOUT_DONT_USE)' SKIP_REPORT_METRICS=1 \
	-o $(BANK_RESULTS)/1_2_yosys.v -o $(BANK_RESULTS)/1_2_yosys.sdc

bank-place: $(BANK_PLACED_DEF)
BANK_FLOW_SCRIPTS := $(foreach step,flow_constraints pins scan_swap macros tapcell pdn scan_stitch,$(BANK_FLOW_DIR)/$(step).tcl) \
	$(PROJECT_DIR)/flow/pin_edge_vias.tcl
$(BANK_PLACED_DB): $(call content,bank_place,$(BANK_NETLIST) $(BANK_OUTLINE) $(BANK_FAST_MACRO_LIBS) $(BANK_SDC_FUNC) \
	    $(BANK_FLOW_SCRIPTS) $(BANK_FLOW_DIR)/config.mk)
	rm -rf $(BANK_DIR)/results $(BANK_DIR)/logs $(BANK_DIR)/reports $(BANK_DIR)/objects
	mkdir -p $(BANK_RESULTS)
	cp $(BANK_NETLIST) $(BANK_RESULTS)/1_2_yosys.v
	cp $(BANK_SDC_FUNC) $(BANK_RESULTS)/1_2_yosys.sdc
	$(BANK_FLOW) place > $(BANK_DIR)/flow.log 2>&1 || { tail -30 $(BANK_DIR)/flow.log; exit 1; }

BANK_PLACEMENT_REPORT := $(BANK_DIR)/placement.rpt
$(BANK_PLACED_DEF): $(BANK_PLACED_DB) $(call content,bank_export,$(BANK_FLOW_DIR)/export.tcl $(BANK_FLOW_DIR)/gate.tcl)
	for mode in func shift; do \
	    $(BANK_FLOW) run RUN_SCRIPT=$(BANK_FLOW_DIR)/gate.tcl RUN_LOG_NAME_STEM=gate.$$mode \
	        BANK_DIR=$(BANK_DIR) BANK_MODE=$$mode > $(BANK_DIR)/gate.$$mode.log 2>&1 \
	        || { grep -E "ERROR|Error" $(BANK_DIR)/gate.$$mode.log | tail -5; exit 1; }; \
	    ! grep -E "WARNING STA-[0-9]+\] .* not found" $(BANK_DIR)/gate.$$mode.log || exit 1; \
	done
	$(BANK_FLOW) run RUN_SCRIPT=$(BANK_FLOW_DIR)/export.tcl RUN_LOG_NAME_STEM=export \
	    BANK_DIR=$(BANK_DIR) BANK_PLACED_DEF=$(BANK_PLACED_DEF) BANK_PLACED_NETLIST=$(BANK_PLACED_NETLIST) \
	    BANK_EQUIV_NETLIST=$(BANK_EQUIV_NETLIST) BANK_PLACEMENT_REPORT=$(BANK_PLACEMENT_REPORT) \
	    > $(BANK_DIR)/export.log 2>&1 || { tail -20 $(BANK_DIR)/export.log; exit 1; }
	grep -E "^Total +[0-9]" $(BANK_DIR)/export.log \
	    | awk '{ print "global route overflow " $$NF " on " $$2 " track resources (" $$4 " used)" }' >> $(BANK_PLACEMENT_REPORT)
	cat $(BANK_DIR)/placement.func.rpt $(BANK_DIR)/placement.shift.rpt >> $(BANK_PLACEMENT_REPORT)
	cat $(BANK_PLACEMENT_REPORT)

# BANK ABSTRACT FROM PLACEMENT
# Early views for the top's floorplan: pins and obstructions, and timing under ideal clocks.
bank-abstract: $(BANK_DIR)/dca_bank.lef $(BANK_DIR)/dca_bank.slow.lib $(BANK_DIR)/dca_bank.fast.lib
$(BANK_DIR)/dca_bank.lef $(BANK_DIR)/dca_bank.slow.lib $(BANK_DIR)/dca_bank.fast.lib &: \
	    $(BANK_PLACED_DEF) $(BANK_FLOW_DIR)/abstract.tcl
	for corner in slow fast; do \
	    $(BANK_FLOW) run RUN_SCRIPT=$(BANK_FLOW_DIR)/abstract.tcl RUN_LOG_NAME_STEM=abstract.$$corner \
	        CORNERS=$$corner BANK_DIR=$(BANK_DIR) > $(BANK_DIR)/abstract.$$corner.log 2>&1 \
	        || { tail -20 $(BANK_DIR)/abstract.$$corner.log; exit 1; }; \
	done

# BANK PICTURE
bank-picture: $(BANK_DIR)/dca_bank.placed.png
$(BANK_DIR)/dca_bank.placed.png: $(BANK_PLACED_DEF) $(BANK_FLOW_DIR)/picture.tcl
	cd $(BANK_DIR) && QT_QPA_PLATFORM=offscreen BANK_PLATFORM_DIR=$(PLATFORM_COPY) BANK_DEF=$(BANK_PLACED_DEF) \
	    BANK_IMAGE=$@ openroad -exit -no_init $(BANK_FLOW_DIR)/picture.tcl > $(BANK_DIR)/picture.log 2>&1

# The routed partition, drawn from its final DEF in the same way.
bank-routed-picture: $(BANK_DIR)/dca_bank.routed.png
$(BANK_DIR)/dca_bank.routed.png: $(BANK_FINAL_DEF) $(BANK_FLOW_DIR)/picture.tcl
	cd $(BANK_DIR) && QT_QPA_PLATFORM=offscreen BANK_PLATFORM_DIR=$(PLATFORM_COPY) BANK_DEF=$(BANK_FINAL_DEF) \
	    BANK_IMAGE=$@ openroad -exit -no_init $(BANK_FLOW_DIR)/picture.tcl > $(BANK_DIR)/picture.log 2>&1

# BANK CHECKS
bank-early: $(BANK_PLACED_DEF)
	cd $(PROJECT_DIR) && signoff run signoff/dca_bank.toml --early $(patsubst $(PROJECT_DIR)/%,%,$(BANK_PLACED_DEF))

bank-equiv: $(BANK_PLACED_DEF)
	$(call prove_equal,dca_bank,$(BANK_DIR)/equiv,$(BANK_EQUIV_NETLIST),$(BANK_DIR)/synth/stages,$(BANK_MACROS),$(BANK_RTL))

bank-floorplan-check: $(BANK_PLACED_DEF)
	$(PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py --def $(BANK_PLACED_DEF) --config $(BANK_FLOW_DIR)/config.mk \
	    --floorplan $(BANK_FLOW_DIR)/floorplan.mk --outline $(BANK_OUTLINE) --lef-dir $(PLATFORM_COPY)/lef \
	    --chains $(BANK_DIR)/reports/asap7/dca_bank/base/scan_chains.rpt

bank-vt: $(BANK_PLACED_DEF)
	$(PYTHON) $(PROJECT_DIR)/scripts/count_vt.py dca_bank=$(BANK_PLACED_NETLIST)*4

bank-no-256x128: $(BANK_PLACED_DEF)
	$(PYTHON) $(PROJECT_DIR)/scripts/check_no_256x128.py $(BANK_NETLIST) $(BANK_PLACED_NETLIST) $(BANK_PLACED_DEF)

bank-ci: bank-place bank-no-256x128 bank-floorplan-check bank-vt bank-early bank-equiv

# BANK CLOCK TREE AND ROUTING
# Each stage keeps its database, and make restarts from the first one whose inputs changed. None of
# them is a prerequisite of bank-ci.
BANK_REPORTS := $(BANK_DIR)/reports/asap7/dca_bank/base
BANK_LOGS := $(BANK_DIR)/logs/asap7/dca_bank/base
BANK_ROUTE_SETTINGS := $(BANK_FLOW_DIR)/route.mk
BANK_CTS_DB := $(BANK_RESULTS)/4_cts.odb
BANK_GRT_DB := $(BANK_RESULTS)/5_1_grt.odb
BANK_ROUTED_DB := $(BANK_RESULTS)/5_route.odb

bank-cts: $(BANK_CTS_DB)
$(BANK_CTS_DB): $(BANK_PLACED_DB) $(call content,bank_cts,$(BANK_ROUTE_SETTINGS) $(BANK_SDC_FUNC) \
	    $(foreach step,clock_tree clock_repair flow_constraints,$(BANK_FLOW_DIR)/$(step).tcl) \
	    $(PROJECT_DIR)/flow/scan_order.tcl $(TOOLS_DIR)/hold_repair.tcl)
	$(BANK_FLOW) do-cts > $(BANK_DIR)/cts.log 2>&1 || { tail -30 $(BANK_DIR)/cts.log; exit 1; }
	cat $(BANK_REPORTS)/clock_tree.rpt

bank-grt: $(BANK_GRT_DB)
$(BANK_GRT_DB): $(BANK_CTS_DB) $(call content,bank_grt,$(TOOLS_DIR)/hold_repair.tcl)
	$(BANK_FLOW) do-5_1_grt > $(BANK_DIR)/grt.log 2>&1 || { tail -30 $(BANK_DIR)/grt.log; exit 1; }
	grep -E "^Total +[0-9]" $(BANK_LOGS)/5_1_grt.log | tail -1

bank-route: $(BANK_ROUTED_DB)
$(BANK_ROUTED_DB): $(BANK_GRT_DB)
	$(BANK_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(BANK_DIR)/route.log 2>&1 \
	    || { tail -30 $(BANK_DIR)/route.log; exit 1; }
	grep -E "violations|antenna" $(BANK_LOGS)/5_2_route.log | tail -3

# BANK FINISHING AND GDS
# Fill, the final DEF and netlist, and the GDS merge. Sign-off reads the copies in final/.
BANK_FINAL_DIR := $(BANK_DIR)/final
BANK_FINAL_DEF := $(BANK_FINAL_DIR)/dca_bank.def
BANK_FINAL_GDS := $(BANK_FINAL_DIR)/dca_bank.gds
BANK_FINAL_NETLIST := $(BANK_FINAL_DIR)/dca_bank.v

# The platform's layer map names no purpose for DEF fill, which then streams to a datatype that no deck
# reads, so a run-time copy of the map puts the M5 fill on the M5 drawing layer.
BANK_KLAYOUT_TECH := $(BANK_DIR)/asap7.fill.lyt
$(BANK_KLAYOUT_TECH): $(PLATFORM_STAMP)
	sed "s|'M5 : 50/0';|'M5 : 50/0';'M5.FILL : 50/0';|" $(PLATFORM_COPY)/KLayout/asap7.lyt > $@
	grep -q "M5.FILL" $@

bank-gds: $(BANK_FINAL_GDS)
$(BANK_FINAL_DEF) $(BANK_FINAL_GDS) $(BANK_FINAL_NETLIST) &: $(BANK_ROUTED_DB) $(call content,bank_fill,$(BANK_FLOW_DIR)/fill.json $(BANK_KLAYOUT_TECH))
	$(BANK_FLOW) do-finish > $(BANK_DIR)/finish.log 2>&1 || { tail -30 $(BANK_DIR)/finish.log; exit 1; }
	$(BANK_FLOW) do-gds KLAYOUT_TECH_FILE=$(BANK_KLAYOUT_TECH) > $(BANK_DIR)/gds.log 2>&1 \
	    || { tail -30 $(BANK_DIR)/gds.log; exit 1; }
	mkdir -p $(BANK_FINAL_DIR)
	cp $(BANK_RESULTS)/6_final.def $(BANK_FINAL_DEF)
	cp $(BANK_RESULTS)/6_final.v $(BANK_FINAL_NETLIST)
	cp $(BANK_RESULTS)/6_final.gds $(BANK_FINAL_GDS)

# BANK PARTITION VIEWS
# LEF abstract, Liberty and SPEF at each corner, each corner in a session of its own, and the netlist
# for flat timing.
BANK_VIEWS_DIR := $(BANK_DIR)/views
BANK_VIEWS := $(addprefix $(BANK_VIEWS_DIR)/,dca_bank.lef dca_bank.v \
	$(foreach label,SS FF TT,dca_bank_$(label).lib dca_bank_$(label).spef))

bank-views: $(BANK_VIEWS)
$(BANK_VIEWS) &: $(BANK_FINAL_DEF) $(call content,bank_views,$(BANK_FLOW_DIR)/views.tcl $(BANK_SDC_FUNC))
	for view in slow:SS fast:FF typical:TT; do \
	    $(BANK_FLOW) run RUN_SCRIPT=$(BANK_FLOW_DIR)/views.tcl RUN_LOG_NAME_STEM=views.$${view#*:} \
	        CORNERS=$${view%:*} BANK_VIEW_LABEL=$${view#*:} BANK_VIEWS_DIR=$(BANK_VIEWS_DIR) \
	        > $(BANK_DIR)/views.$${view#*:}.log 2>&1 || { tail -20 $(BANK_DIR)/views.$${view#*:}.log; exit 1; }; \
	done
	ls -l $(BANK_VIEWS)

# BANK ROUTED TIMING
# Slack in each mode at each corner, and the tree's latency and skew, on the extracted parasitics.
bank-timing: $(BANK_VIEWS) $(BANK_FLOW_DIR)/timing.tcl
	for mode in func shift; do \
	    for view in slow:SS fast:FF; do \
	        $(BANK_FLOW) run RUN_SCRIPT=$(BANK_FLOW_DIR)/timing.tcl RUN_LOG_NAME_STEM=timing.$$mode.$${view%:*} \
	            CORNERS=$${view%:*} BANK_MODE=$$mode BANK_DIR=$(BANK_DIR) \
	            BANK_SPEF=$(BANK_VIEWS_DIR)/dca_bank_$${view#*:}.spef > $(BANK_DIR)/timing.$$mode.$${view%:*}.log 2>&1 \
	            || { tail -20 $(BANK_DIR)/timing.$$mode.$${view%:*}.log; exit 1; }; \
	    done; \
	done
	cat $(foreach mode,func shift,$(foreach corner,slow fast,$(BANK_DIR)/route.$(mode).$(corner).rpt))

# BANK SCAN SHIFT SIMULATION
# Both chains of the final netlist are flushed in shift mode, then once more with one chain cut,
# which must fail.
BANK_SCAN_SIM = $(PYTHON) $(PROJECT_DIR)/scripts/scan_shift_sim.py --netlist $(BANK_FINAL_NETLIST) \
	--chains $(BANK_REPORTS)/scan_chains.rpt --cell-models $(PLATFORM_COPY)/verilog/stdcell \
	--macro-models $(foreach macro,$(BANK_MACROS),$(PROJECT_DIR)/models/$(macro).sv) \
	--bench $(PROJECT_DIR)/tests/scan/scan_shift_tb.sv --simulator '$(SIM_NETLIST)'

bank-scan-sim: $(BANK_FINAL_NETLIST) $(PROJECT_DIR)/scripts/scan_shift_sim.py $(PROJECT_DIR)/tests/scan/scan_shift_tb.sv
	$(BANK_SCAN_SIM) --work $(BANK_DIR)/scan_sim
	$(BANK_SCAN_SIM) --work $(BANK_DIR)/scan_sim_cut --cut

# BANK IR FEED POINTS
# The top's M8 straps (2.0 um wide, VDD and VSS 1.0 um apart, 6.0 um pitch, from y = 2.3 um) land on
# the partition's M5 strap pins, so the partition's drop is judged with its supply fed only there. The
# sites are taken in the partition's own frame.
bank-power-sources: $(BANK_FINAL_DEF) $(BANK_FLOW_DIR)/via_sites.py
	$(PYTHON) $(BANK_FLOW_DIR)/via_sites.py --def $(BANK_FINAL_DEF) --layer M5 --pitch 6.0 \
	    --first VDD=3.3 VSS=6.3 --config $(PROJECT_DIR)/signoff/dca_bank.common.toml

# BANK SIGN-OFF
# A whole run takes about 20 minutes. Run one at a time on the machine.
bank-signoff: $(BANK_FINAL_DEF) $(BANK_FINAL_GDS)
	cd $(PROJECT_DIR) && signoff run signoff/dca_bank.toml -j $(BANK_SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(BUILD_DIR)/signoff/dca_bank
BANK_SIGNOFF_CORES ?= 12

# TOP SYNTHESIS
# The partitions stay black boxes with no timing: their RTL only declares the ports. The crossbar
# paths are closed by placement and the repairs, which time the partitions by their views. With the
# partition's view read whenever it happened to exist, the top's netlist depended on the order in
# which the levels were built (51,594 or 51,758 cells), so a clean rebuild of run r22 gave another
# layout.
TOP_SYNTH_DIR := $(BUILD_DIR)/dca_top/synth
TOP_SYNTH_NETLIST := $(TOP_SYNTH_DIR)/dca_top.v
TOP_RTL = $(addprefix $(PROJECT_DIR)/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
TOP_SDC_FUNC := $(PROJECT_DIR)/constraints/dca_top.func.sdc
TOP_MACROS := fakeregfile_64x64

top-synth: $(TOP_SYNTH_NETLIST)
$(TOP_SYNTH_NETLIST): $(call content,top_rtl,$(TOP_RTL) $(TOP_SDC_FUNC) $(TOOLS_DIR)/synth.tcl $(PROJECT_DIR)/design.json) \
	    $(PLATFORM_STAMP)
	export SYNTH_BLACKBOX=dca_bank; \
	$(call synthesize,dca_top,$(TOP_SYNTH_DIR),$(TOP_SDC_FUNC),$(TOP_MACROS),$(TOP_RTL),$(BANK_DONT_USE))
	grep -E "^(cells|registers|area|worst slack)" $(TOP_SYNTH_DIR)/results.rpt

top-early: $(TOP_SYNTH_NETLIST)
	cd $(PROJECT_DIR) && signoff run signoff/dca_top.toml --early $(TOP_SYNTH_NETLIST) -j $(FLOW_THREADS) --out $(BUILD_DIR)/signoff/dca_top.early
