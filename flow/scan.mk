.PHONY: top-scan-sim

# TOP SCAN SHIFT SIMULATION
# The twelve chains of the top are flushed in shift mode with the partition's final netlist in each
# bank instance, on the placed netlist and on the routed one once the flow has written it, then once
# more with chain 0 cut, which must fail. The target reads the flow's results as they stand and names
# none of them as a prerequisite, so it never restarts a stage of the flow.
SCAN_TOP_DIR := $(BUILD_DIR)/scan_top
SCAN_TOP_PLACED_NETLIST := $(SCAN_TOP_DIR)/dca_top.placed.v
SCAN_THREADS ?= 4

# Tap, fill and decap cells have no signal pins and no simulation model, so they are left out.
define SCAN_TOP_EXPORT_TCL
read_db $(TOP_PLACED_DB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$$lib getMasters] {
        set signals 0
        foreach mterm [$$master getMTerms] {
            if {[$$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$$signals == 0} {
            lappend physical [$$master getName]
        }
    }
}
write_verilog -remove_cells $$physical $(SCAN_TOP_PLACED_NETLIST)
endef

TOP_SCAN_SIM = $(PYTHON) $(PROJECT_DIR)/scripts/scan_shift_sim.py --chains $(TOP_REPORTS)/scan_chains.rpt \
	--partition-netlist $(BANK_FINAL_NETLIST) --partition-chains $(BANK_REPORTS)/scan_chains.rpt \
	--cell-models $(PLATFORM_COPY)/verilog/stdcell \
	--macro-models $(foreach macro,$(BANK_MACROS) $(TOP_MACROS),$(PROJECT_DIR)/models/$(macro).sv) \
	--bench $(PROJECT_DIR)/tests/scan/scan_shift_top_tb.sv --top scan_shift_top_tb --simulator '$(SIM_NETLIST)'

top-scan-sim: export SCAN_TOP_EXPORT = $(SCAN_TOP_EXPORT_TCL)
top-scan-sim: $(PROJECT_DIR)/scripts/scan_shift_sim.py $(PROJECT_DIR)/tests/scan/scan_shift_top_tb.sv
	mkdir -p $(SCAN_TOP_DIR)
	printf '%s\n' "$$SCAN_TOP_EXPORT" > $(SCAN_TOP_DIR)/placed_netlist.tcl
	$(PNR_EXE) -exit -no_init -threads $(SCAN_THREADS) $(SCAN_TOP_DIR)/placed_netlist.tcl \
	    > $(SCAN_TOP_DIR)/placed_netlist.log 2>&1 || { tail -5 $(SCAN_TOP_DIR)/placed_netlist.log; exit 1; }
	$(TOP_SCAN_SIM) --netlist $(SCAN_TOP_PLACED_NETLIST) --work $(SCAN_TOP_DIR)/placed
	if [ -f $(TOP_FINAL_NETLIST) ]; then \
	    $(TOP_SCAN_SIM) --netlist $(TOP_FINAL_NETLIST) --work $(SCAN_TOP_DIR)/routed && \
	    $(TOP_SCAN_SIM) --netlist $(TOP_FINAL_NETLIST) --work $(SCAN_TOP_DIR)/routed_cut --cut; \
	else \
	    echo "top-scan-sim: no routed netlist at $(TOP_FINAL_NETLIST), so the placed netlist alone was flushed"; \
	    $(TOP_SCAN_SIM) --netlist $(SCAN_TOP_PLACED_NETLIST) --work $(SCAN_TOP_DIR)/placed_cut --cut; \
	fi
