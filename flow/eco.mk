# CUESTA-JTA timing ECO

# The routed database gets one round of setup and hold repair from extracted parasitics, with the changed nets
# routed again, as a flow variant of its own. It does not complete yet: the detailed router rejects its own
# off-grid pin patches read back from the database (DRT-1010), so sign-off reads the base variant.
ECO_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/cuesta_jta/eco
ORFS_ECO = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
           WORK_HOME=$(WORK_HOME) FLOW_VARIANT=eco NUM_CORES=$(NUM_CORES)

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb $(SCRIPTS)/eco_repair.tcl
	@mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	printf 'set ::clock_tree_built 1\nsource %s\n' $(SDC) > $(ECO_RESULTS)/eco_start.sdc
	rm -f $@
	$(ORFS_ECO) run RUN_SCRIPT=$(SCRIPTS)/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $@
	cp $(ECO_RESULTS)/eco_start.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/eco_start.sdc $(ECO_RESULTS)/5_route.sdc

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS_ECO) do-6_final.sdc do-6_report
	cp $(ECO_RESULTS)/eco_start.sdc $(ECO_RESULTS)/6_final.sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ORFS_ECO) do-gds

eco: $(ECO_RESULTS)/6_final.gds
