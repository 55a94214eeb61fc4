.PHONY: eco-rtl-equiv

# ECO SCOPE OF THE RTL
# eqcheck takes no word-level cells in a candidate, so each text is also written as generic gates by the
# front end of gatesyn (stage blast, registers kept). Two jobs prove each gate form equal to its own
# reference, and a third pairs the registers of the two gate forms by name. Every register, output and
# macro pin is then a point of its own. The patch gates the event of WRITE_COUNT, so the next state of
# its 32 bits must differ and nothing else.
ECO_EQUIV_DIR := $(ECO_DIR)/rtl_equiv
ECO_EQUIV_BLACKBOX := dca_bank
ECO_EQUIV_EXPECTED := $(foreach bit,$(shell seq 0 31),'u_ring.u_regs.write_count[$(bit)]$$_DFF_P_:data')
ECO_EQUIV_BUDGET_S := 600
ECO_EQUIV_LIBS = $(call equiv_libs,$(TOP_MACROS))

# $(call eco_reference,OUT,FILES)
eco_reference = $(SYNTH_EXE) ref --top dca_top $(foreach lib,$(ECO_EQUIV_LIBS),--lib $(lib)) \
	--blackbox $(ECO_EQUIV_BLACKBOX) --threads $(FLOW_THREADS) --findings $(1).findings -o $(1) $(2)

# $(call eco_gates,OUT,FILES)
# The suffix .gates.v of OUT asks for generic gates.
# A read past the end of an array is fixed as the text is read, so that both texts take the same value
# there. The references leave it x, and the first two jobs let the gates take any value for it.
eco_gates = $(SYNTH_EXE) -e $(foreach lib,$(ECO_EQUIV_LIBS),"read_liberty $(lib)") \
	"set_thread_count $(FLOW_THREADS)" "set_design_rules -same_polarity" "set_register_policy keep" \
	"set_keep_registers" "read_rtl -top dca_top -blackbox $(ECO_EQUIV_BLACKBOX) -undefined fixed $(2)" \
	"link_design dca_top" "synthesize -dump blast=$(1) -stop_after blast"

# $(call eco_job,NAME,GOLDEN,CANDIDATE,KEYS)
# Two clocks (clk, ring_clk) need control_rule: off, so glitches and crossings go unchecked here.
eco_job = printf '%s\n' \
	"input_paths:" "  - ['$(2)', 'in/rtl_1_1.v.boxes']" "  - ['$(3)', 'in/rtl_1_1.v.boxes']" \
	"verilog_design1_top: 'dca_top'" "verilog_design2_top: 'dca_top'" \
	"liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(ECO_EQUIV_LIBS),'$(lib)'))]" \
	$(4) "fine_cells: both" "clock: ['clk', 'ring_clk']" "control_rule: off" \
	"max_reported_differences: 64" "threads: $(FLOW_THREADS)" "budget_wall_s: $(ECO_EQUIV_BUDGET_S)" \
	"report_json: $(1).json" "log_file: $(1).log" > $(1).yaml

# $(call eco_prove,NAME,EXPECTED)
eco_prove = status=0; $(EQUIV_EXE) --config $(1).yaml > $(1).out 2>&1 || status=$$?; \
	grep -h "Verdict" $(1).out; \
	$(PYTHON) $(PROJECT_DIR)/scripts/eco_scope.py --report $(1).json --status $$status --expect $(2)

eco-rtl-equiv: $(ECO_DESIGN) $(PLATFORM_STAMP)
	rm -rf $(ECO_EQUIV_DIR) && mkdir -p $(ECO_EQUIV_DIR)/in
	cd $$(realpath $(ECO_EQUIV_DIR)) && \
	$(call eco_reference,in/rtl_1_1.v,$(TOP_RTL)) > ref_1_1.log 2>&1 || { tail ref_1_1.log; exit 1; }; \
	$(call eco_reference,in/rtl_1_2.v,$(ECO_RTL)) > ref_1_2.log 2>&1 || { tail ref_1_2.log; exit 1; }; \
	cmp in/rtl_1_1.v.boxes in/rtl_1_2.v.boxes || exit 1; \
	$(call eco_gates,in/rtl_1_1.gates.v,$(TOP_RTL)) > gates_1_1.log 2>&1 || { tail gates_1_1.log; exit 1; }; \
	$(call eco_gates,in/rtl_1_2.gates.v,$(ECO_RTL)) > gates_1_2.log 2>&1 || { tail gates_1_2.log; exit 1; }; \
	for release in 1_1 1_2; do \
	    $(call eco_job,front_$$release,in/rtl_$$release.v,in/rtl_$$release.gates.v,"mode: replace" "coarse_cells: true" "golden_x: dont_care") && \
	    { $(call eco_prove,front_$$release,); } || exit 1; \
	done; \
	$(call eco_job,scope,in/rtl_1_1.gates.v,in/rtl_1_2.gates.v,"registers: paired") && \
	$(call eco_prove,scope,$(ECO_EQUIV_EXPECTED))
