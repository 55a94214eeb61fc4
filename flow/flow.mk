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

.PHONY: platform bank-synth bank-place bank-abstract bank-picture bank-early bank-equiv bank-floorplan-check bank-vt bank-no-256x128 bank-ci

# PLATFORM COPY
PLATFORM_COPY := $(BUILD_DIR)/platform/asap7
PLATFORM_STAMP := $(PLATFORM_COPY).done
platform: $(PLATFORM_STAMP)
$(PLATFORM_COPY)/config.mk: $(PLATFORM_STAMP) ;
$(PLATFORM_STAMP): $(PROJECT_DIR)/scripts/make_platform.py $(PROJECT_DIR)/scripts/check_no_256x128.py
	mkdir -p $(dir $@)
	$(PYTHON) $(PROJECT_DIR)/scripts/make_platform.py --out $(PLATFORM_COPY) > $(PLATFORM_COPY).log
	tail -1 $(PLATFORM_COPY).log
	touch $@

# BANK SYNTHESIS
BANK_DIR := $(BUILD_DIR)/dca_bank
BANK_FLOW_DIR := $(PROJECT_DIR)/flow/dca_bank
BANK_MACROS := fakeram_256x64 fakeram7_64x256
BANK_RTL = $(PROJECT_DIR)/rtl/dca_pkg.sv $(sort $(wildcard $(PROJECT_DIR)/rtl/dca_bank*.sv)) \
	$(PROJECT_DIR)/rtl/dca_sram_data.sv $(PROJECT_DIR)/rtl/dca_sram_tag.sv $(PROJECT_DIR)/rtl/dca_clock_gate.sv
BANK_SDC_FUNC := $(PROJECT_DIR)/constraints/dca_bank.func.sdc
BANK_SDC_SHIFT := $(PROJECT_DIR)/constraints/dca_bank.shift.sdc
BANK_NETLIST := $(BANK_DIR)/synth/dca_bank.v

# Scan replaces DFFHQN by SDFH, so the flops without a scan twin (the Q-output DFFHQx4, falling-edge
# and asynchronous flops) and the latches are barred. Scan flops come from the flow and clock gates
# from the RTL alone. The smallest drives are barred as the platform does, to ease routing.
BANK_DONT_USE := DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*

bank-synth: $(BANK_NETLIST)
$(BANK_NETLIST): $(BANK_RTL) $(BANK_SDC_FUNC) $(TOOLS_DIR)/synth.tcl $(PLATFORM_STAMP)
	$(call synthesize,dca_bank,$(BANK_DIR)/synth,$(BANK_SDC_FUNC),$(BANK_MACROS),$(BANK_RTL),$(BANK_DONT_USE))
	grep -E "^(cells|registers|area|worst slack)" $(BANK_DIR)/synth/results.rpt

# BANK OUTLINE
BANK_OUTLINE := $(BANK_DIR)/outline.mk
include $(BANK_FLOW_DIR)/floorplan.mk
$(BANK_OUTLINE): $(BANK_NETLIST) $(BANK_FLOW_DIR)/outline.py $(BANK_FLOW_DIR)/floorplan.mk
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
	DONT_USE_CELLS='$(BANK_DONT_USE)' SKIP_REPORT_METRICS=1 \
	-o $(BANK_RESULTS)/1_2_yosys.v -o $(BANK_RESULTS)/1_2_yosys.sdc

bank-place: $(BANK_PLACED_DEF)
BANK_FLOW_SCRIPTS := $(foreach step,flow_constraints pins scan_swap macros tapcell pdn scan_stitch,$(BANK_FLOW_DIR)/$(step).tcl)
$(BANK_PLACED_DB): $(BANK_OUTLINE) $(BANK_FAST_MACRO_LIBS) $(BANK_SDC_FUNC) $(BANK_SDC_SHIFT) \
	    $(BANK_FLOW_SCRIPTS) $(BANK_FLOW_DIR)/config.mk
	rm -rf $(BANK_DIR)/results $(BANK_DIR)/logs $(BANK_DIR)/reports $(BANK_DIR)/objects
	mkdir -p $(BANK_RESULTS)
	cp $(BANK_NETLIST) $(BANK_RESULTS)/1_2_yosys.v
	cp $(BANK_SDC_FUNC) $(BANK_RESULTS)/1_2_yosys.sdc
	$(BANK_FLOW) place > $(BANK_DIR)/flow.log 2>&1 || { tail -30 $(BANK_DIR)/flow.log; exit 1; }

BANK_PLACEMENT_REPORT := $(BANK_DIR)/placement.rpt
$(BANK_PLACED_DEF): $(BANK_PLACED_DB) $(BANK_FLOW_DIR)/export.tcl $(BANK_FLOW_DIR)/gate.tcl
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
