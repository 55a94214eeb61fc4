# TOOLS
TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SYNTH_EXE ?= $(shell command -v gatesyn)
PNR_EXE ?= $(shell command -v laypnr)
EQUIV_EXE ?= $(shell command -v eqcheck)
SIM_EXE ?= $(shell command -v poppy)

# SYNTHESIS
# $(call synthesize,TOP,OUT_DIR,SDC,MACROS,FILES,DONT_USE)
synthesize = mkdir -p $(2) && \
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_MACROS="$(4)" SYNTH_FILES="$(5)" SYNTH_DONT_USE='$(6)' \
	PLATFORM_DIR=$(PLATFORM_COPY) SYNTH_THREADS=$(FLOW_THREADS) \
	$(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }

# EQUIVALENCE
# $(call prove_equal,TOP,WORK_DIR,NETLIST,STAGES,MACROS,FILES)
# The checker refuses a path through a symbolic link and inputs in its working folder, so it runs in
# the real folder with its inputs one folder below. scan_en is held low and the scan outputs are taken
# off both sides, so the functional logic is compared.
EQUIV_LIBS = $(foreach vt,L R SL,$(PLATFORM_COPY)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
	$(foreach group,INVBUF_$(vt)VT_SS_nldm_220122 SIMPLE_$(vt)VT_SS_nldm_211120 AO_$(vt)VT_SS_nldm_211120 OA_$(vt)VT_SS_nldm_211120,\
	$(PLATFORM_COPY)/lib/NLDM/asap7sc7p5t_$(group).lib.gz))
# Macros are compared at their pins, as cells of their own Liberty.
equiv_libs = $(EQUIV_LIBS) $(foreach macro,$(1),$(PLATFORM_COPY)/lib/NLDM/$(macro).lib)
prove_equal = rm -rf $(2) && mkdir -p $(2)/in && cd $$(realpath $(2)) && \
	$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(call equiv_libs,$(5)),--lib $(lib)) \
	    --remove-port scan_out --findings in/findings.txt -o in/ref.v $(6) > ref.log 2>&1 || { tail ref.log; exit 1; }; \
	cp $(3) in/net.v && cp -r $(4) in/stages && \
	printf '%s\n' \
	    "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(1)'" \
	    "verilog_design2_top: '$(1)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(call equiv_libs,$(5)),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk']" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: $(FLOW_THREADS)" \
	    "budget_wall_s: 900" \
	    "report_json: equiv.json" \
	    "log_file: equiv.log" > job.yaml && \
	$(EQUIV_EXE) --config job.yaml

comma := ,
space := $(subst ,, )

# LAYOUT
# laypnr takes OpenROAD's command line and scripts, so the flow and the export sessions run on it.
FLOW_ENGINE = OPENROAD_EXE=$(PNR_EXE) HOLD_REPAIR_TCL=$(TOOLS_DIR)/hold_repair.tcl

# SIMULATION
# A netlist bench, compiled and run at once with the cells' timing paths and checks off. The scan shift
# script fills in {files} and {top} and adds its plusargs.
SIM_NETLIST = $(SIM_EXE) sim -nospecify -f {files} --top {top}

# ROUTE REPAIR
# The router's hold repair also pads ends that already meet the margin (some 700 buffers on the
# routed partition) unless -hold_missed_only is given; -skip_cell_moves keeps placed cells and clock
# pins where they are.
ROUTE_ECO_TOOL_SETTINGS = ECO_SETUP_ARGS='-skip_cell_moves -skip_last_gasp' ECO_HOLD_ARGS='-skip_cell_moves -hold_missed_only' \
	ECO_SETUP_TRIAL_TCL=$(TOOLS_DIR)/eco_trial.tcl
