.PHONY: vt-all cells-all cell-classes no-256x128 channels-all flat-timing clock-skew four-state levels-force

# LEVEL INPUTS
# Each check takes a level's final files where they exist and its placed ones otherwise. The checks
# judge the files as they stand, so none of them starts a build of another level.
LEVELS_DIR := $(BUILD_DIR)/levels
LEVELS_FLOW_DIR := $(PROJECT_DIR)/flow/levels
LEVELS_THREADS ?= 4
LEVELS_TOP_FINAL_DIR := $(BUILD_DIR)/dca_top/final
LEVELS_TOP_FINAL_NETLIST := $(LEVELS_TOP_FINAL_DIR)/dca_top.v
LEVELS_TOP_FINAL_DEF := $(LEVELS_TOP_FINAL_DIR)/dca_top.def
LEVELS_TOP_FINAL_GDS := $(LEVELS_TOP_FINAL_DIR)/dca_top.gds
LEVELS_TOP_CELLS = $(firstword $(wildcard $(LEVELS_TOP_FINAL_NETLIST)) $(TOP_PLACED_DEF))
LEVELS_TOP_DEF = $(firstword $(wildcard $(LEVELS_TOP_FINAL_DEF)) $(TOP_PLACED_DEF))
LEVELS_TOP_VIEWS_DIR ?= $(TOP_VIEWS_DIR)
LEVELS_BANK_FINAL_DIR ?= $(BANK_FINAL_DIR)
LEVELS_BANK_FINAL_NETLIST = $(LEVELS_BANK_FINAL_DIR)/dca_bank.v
LEVELS_BANK_FINAL_DEF = $(LEVELS_BANK_FINAL_DIR)/dca_bank.def
LEVELS_BANK_FINAL_GDS = $(LEVELS_BANK_FINAL_DIR)/dca_bank.gds
LEVELS_BANK_VIEWS_DIR ?= $(BANK_VIEWS_DIR)
LEVELS_BANK_CELLS = $(firstword $(wildcard $(LEVELS_BANK_FINAL_NETLIST)) $(BANK_PLACED_NETLIST))
LEVELS_BANK_DEF = $(firstword $(wildcard $(LEVELS_BANK_FINAL_DEF)) $(BANK_PLACED_DEF))
# Spare cells, where a release has them, are counted apart from the functional cells.
LEVELS_SPARE_PREFIX ?=

# CELLS AND THRESHOLD VOLTAGES
# The top stands once in the block and the partition four times.
vt-all:
	@$(PYTHON) $(PROJECT_DIR)/scripts/count_vt.py dca_top=$(LEVELS_TOP_CELLS) dca_bank=$(LEVELS_BANK_CELLS)*4

cells-all:
	@$(PYTHON) $(PROJECT_DIR)/scripts/count_cells.py dca_top=$(LEVELS_TOP_CELLS) dca_bank=$(LEVELS_BANK_CELLS)*4 \
	    $(if $(LEVELS_SPARE_PREFIX),--spare-prefix $(LEVELS_SPARE_PREFIX))

# CELL CLASSES AND POWER GROUPS
# Each level's placed cells by class, where its hold buffers end, and, once a whole sign-off has run,
# its power at TT by group from that run's table. The top's table holds its own cells; its total adds
# the four partitions and the SRAMs' given power.
LEVELS_POWER = $(wildcard $(BUILD_DIR)/signoff/$(1)/power/instances.tsv)
cell-classes:
	@$(PYTHON) $(PROJECT_DIR)/scripts/count_cell_classes.py --level dca_bank --def $(LEVELS_BANK_DEF) \
	    --synth $(BANK_NETLIST) $(if $(call LEVELS_POWER,dca_bank),--power $(call LEVELS_POWER,dca_bank))
	@$(PYTHON) $(PROJECT_DIR)/scripts/count_cell_classes.py --level dca_top --def $(LEVELS_TOP_DEF) \
	    --synth $(TOP_SYNTH_NETLIST) $(if $(call LEVELS_POWER,dca_top),--power $(call LEVELS_POWER,dca_top))

# WITHDRAWN SRAM SHAPE
LEVELS_LAYOUT_FILES = $(BANK_NETLIST) $(BANK_PLACED_NETLIST) $(BANK_PLACED_DEF) \
	$(LEVELS_BANK_FINAL_NETLIST) $(LEVELS_BANK_FINAL_DEF) $(LEVELS_BANK_FINAL_GDS) $(LEVELS_BANK_VIEWS_DIR) \
	$(TOP_SYNTH_NETLIST) $(TOP_FLOORPLAN_DEF) $(TOP_PLACED_DEF) \
	$(LEVELS_TOP_FINAL_NETLIST) $(LEVELS_TOP_FINAL_DEF) $(LEVELS_TOP_FINAL_GDS) \
	$(foreach label,SS FF,$(LEVELS_TOP_VIEWS_DIR)/dca_top_$(label).spef)

# The placed and floorplan views are made here if the flow went straight to GDS.
no-256x128: $(BANK_PLACED_DEF) $(TOP_FLOORPLAN_DEF) $(TOP_PLACED_DEF)
	@$(PYTHON) $(PROJECT_DIR)/scripts/check_no_256x128.py $(LEVELS_LAYOUT_FILES)

# UTILIZATION AND CHANNELS
LEVELS_LEFS = $(foreach vt,R L SL,$(PLATFORM_COPY)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(BANK_MACROS) $(TOP_MACROS),$(PLATFORM_COPY)/lef/$(macro).lef) $(TOP_BANK_LEF)

channels-all:
	@$(PYTHON) $(PROJECT_DIR)/scripts/check_channels.py --def $(LEVELS_TOP_DEF) $(addprefix --lef ,$(LEVELS_LEFS)) \
	    --partition-def $(LEVELS_BANK_DEF) --partition-outline $(BANK_OUTLINE)

# FLAT TIMING ACROSS THE LEVELS
# One session for each mode and corner, on the final netlists and parasitics of both levels. Only one
# corner is loaded in a session, so the SRAMs' typical view serves both corners under its own name.
LEVELS_SESSIONS := func.slow func.fast shift.slow shift.fast
LEVELS_MACROS = $(BANK_MACROS) $(TOP_MACROS)
levels_libs = $(foreach vt,R L SL,$(addprefix $(PLATFORM_COPY)/lib/NLDM/asap7sc7p5t_, \
	AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
	SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib)) \
	$(foreach macro,$(LEVELS_MACROS),$(PLATFORM_COPY)/lib/NLDM/$(macro).lib)
levels_mode = $(word 1,$(subst ., ,$(1)))
# The top's parasitics come from its views; LEVELS_TOP_SPEF_DIR and LEVELS_TOP_SPEF_NAME can point at
# another extraction of the same layout, such as the sign-off's (NAME with % for SS or FF).
LEVELS_TOP_SPEF_DIR ?= $(TOP_VIEWS_DIR)
LEVELS_TOP_SPEF_NAME ?= dca_top_%.spef
levels_top_spef = $(LEVELS_TOP_SPEF_DIR)/$(subst %,$(1),$(LEVELS_TOP_SPEF_NAME))
LEVELS_BANK_SPEF_DIR ?= $(LEVELS_BANK_VIEWS_DIR)
LEVELS_BANK_SPEF_NAME ?= dca_bank_%.spef
levels_bank_spef = $(LEVELS_BANK_SPEF_DIR)/$(subst %,$(1),$(LEVELS_BANK_SPEF_NAME))
levels_label = $(if $(filter slow,$(word 2,$(subst ., ,$(1)))),SS,FF)

levels-force:

$(LEVELS_DIR)/flat.%.rpt: $(LEVELS_FLOW_DIR)/flat_timing.tcl levels-force
	@mkdir -p $(LEVELS_DIR)
	@rm -f $@
	@for file in $(LEVELS_TOP_FINAL_NETLIST) $(call levels_top_spef,$(call levels_label,$*)) \
	        $(LEVELS_BANK_FINAL_NETLIST) $(call levels_bank_spef,$(call levels_label,$*)); do \
	    test -s $$file || { echo "FAIL: flat timing $*, no $$file"; exit 1; }; \
	done
	@FLAT_MODE=$(call levels_mode,$*) FLAT_CORNER=$(word 2,$(subst ., ,$*)) \
	    FLAT_LIBS='$(call levels_libs,$(call levels_label,$*))' \
	    FLAT_TOP_NETLIST=$(LEVELS_TOP_FINAL_NETLIST) \
	    FLAT_TOP_SPEF=$(call levels_top_spef,$(call levels_label,$*)) \
	    FLAT_BANK_NETLIST=$(LEVELS_BANK_FINAL_NETLIST) FLAT_BANK_SPEF=$(call levels_bank_spef,$(call levels_label,$*)) \
	    FLAT_SDC=$(PROJECT_DIR)/constraints/dca_top.$(call levels_mode,$*).sdc \
	    FLAT_MAX_INSERTION=600 FLAT_MAX_SKEW=100 FLAT_REPORT=$@ FLAT_PATHS=$(LEVELS_DIR)/flat.$*.paths \
	    $(PNR_EXE) -exit -no_init -threads $(LEVELS_THREADS) $(LEVELS_FLOW_DIR)/flat_timing.tcl \
	    > $(LEVELS_DIR)/flat.$*.log 2>&1 \
	    || { grep -E "Error|ERROR" $(LEVELS_DIR)/flat.$*.log | tail -3; echo "FAIL: flat timing $*, the session stopped"; exit 1; }
	@test -s $@ || { echo "FAIL: flat timing $*, no summary"; exit 1; }

# Every session gives one setup and one hold line, each functional session one insertion and one skew
# line for each of clk and ring_clk, and each shift session one line for each check of scan_en's tree.
# A missing line fails like a failing figure.
flat-timing: $(foreach session,$(LEVELS_SESSIONS),$(LEVELS_DIR)/flat.$(session).rpt)
	@grep -hE "^[a-z]+ [a-z]+ ([a-z_]+ port reference|parasitics|setup|hold|scan_en max|scan_en min):" $^
	@test $$(grep -hE "^[a-z]+ [a-z]+ (clk|ring_clk) port reference: " $^ | wc -l) -eq 8 \
	    || { echo "FAIL: flat timing, a session names no port reference for clk or ring_clk"; exit 1; }
	@echo "worst paths in $(LEVELS_DIR)/flat.MODE.CORNER.paths.max and .min"
	@test $$(grep -hE "^[a-z]+ [a-z]+ (setup|hold):.* PASS$$" $^ | wc -l) -eq 8 \
	    && echo "PASS: flat timing, setup and hold in both modes at both corners" \
	    || { echo "FAIL: flat timing, setup and hold in both modes at both corners"; exit 1; }
	@test $$(grep -hE "^shift [a-z]+ scan_en (max|min):.* PASS$$" $^ | wc -l) -eq 4 \
	    && echo "PASS: flat timing, scan_en to every scan and test-enable pin in shift at both corners" \
	    || { echo "FAIL: flat timing, scan_en to every scan and test-enable pin in shift at both corners"; exit 1; }

clock-skew: $(LEVELS_DIR)/flat.func.slow.rpt $(LEVELS_DIR)/flat.func.fast.rpt
	@grep -hE "^func [a-z]+ [a-z_]+ (insertion|skew):" $^
	@test $$(grep -hE "^func [a-z]+ [a-z_]+ (insertion|skew):.* PASS$$" $^ | wc -l) -eq 8 \
	    && echo "PASS: clock insertion and skew over all five instances at both corners" \
	    || { echo "FAIL: clock insertion and skew over all five instances at both corners"; exit 1; }

# FOUR-STATE RESET CHECK
# The top's RTL with the partitions' RTL and the SRAM models, and the kit's model of the clock-gate
# cell. LEVELS_RESET_RTL can name another copy of the RTL.
LEVELS_RESET_RTL ?= $(TOP_RTL)
LEVELS_RESET_DIR := $(LEVELS_DIR)/reset
LEVELS_GATE_MODEL := $(PLATFORM_COPY)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

four-state:
	@mkdir -p $(LEVELS_RESET_DIR)
	@printf '%s\n' "-v $(LEVELS_GATE_MODEL)" $(LEVELS_RESET_RTL) $(wildcard $(PROJECT_DIR)/models/*.sv) \
	    $(PROJECT_DIR)/tests/reset/reset_tb.sv > $(LEVELS_RESET_DIR)/files.f
	@cd $(LEVELS_RESET_DIR) && \
	    $(subst {files},files.f,$(subst {top},reset_tb,$(SIM_NETLIST))) > sim.log 2>&1; \
	    status=$$?; \
	    grep -hE "^(ERROR|Error|error|core control|ring output|[0-9]+ faults|PASS|FAIL)" sim.log | head -20; \
	    test $$status -eq 0 && grep -q "^PASS: four-state" sim.log \
	    || { echo "FAIL: four-state reset check, see $(LEVELS_RESET_DIR)/sim.log"; exit 1; }

# BAD INPUTS OF THE FLOORPLAN AND CELL CHECKS
# Each case is a small layout or count that one rule must refuse.
.PHONY: check-cases
check-cases:
	@$(PYTHON) $(PROJECT_DIR)/scripts/check_cases.py
