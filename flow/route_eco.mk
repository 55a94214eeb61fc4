# ROUTE REPAIR
# Slew, load, setup and hold are repaired on the detailed route with extracted parasitics, and the
# edited nets are routed again in place. The result replaces 5_route.odb, which the finishing stage
# reads, so a level's route rule ends at 5_3_fillcell.odb and this step makes 5_route.odb from it.
# The step fails when the repaired layout keeps a rule violation or the report is missing.
ROUTE_ECO_SCRIPT := $(PROJECT_DIR)/flow/route_eco.tcl
ROUTE_ECO_FILES := $(ROUTE_ECO_SCRIPT) $(PROJECT_DIR)/flow/route_eco.mk

# $(call route_eco,FLOW,RESULTS_DIR,REPORTS_DIR,LOG,SETTINGS)
# FLOW is the level's flow command, SETTINGS any ECO_* thresholds for this level (NAME=VALUE).
# ROUTE_ECO_TOOL_SETTINGS, where the tools' include sets it, adds the router's own repair options.
route_eco = rm -f $(2)/5_4_eco.odb $(3)/5_4_eco.rpt && \
	$(1) run RUN_SCRIPT=$(ROUTE_ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_INPUT=5_2_route.odb ECO_SDC=5_route.sdc ECO_OUTPUT=$(2)/5_4_eco.odb ECO_REPORT=$(3)/5_4_eco.rpt \
	    $(ROUTE_ECO_TOOL_SETTINGS) $(5) \
	    > $(4) 2>&1 || { tail -30 $(4); exit 1; }; \
	test -s $(3)/5_4_eco.rpt && test -s $(2)/5_4_eco.odb || { echo "route repair: no report or database" >&2; exit 1; }; \
	cat $(3)/5_4_eco.rpt; \
	cp $(2)/5_4_eco.odb $(2)/5_route.odb
