# CUESTA-JTA timing ECO

# The routed database gets a round of hold, slew and capacitance repair from extracted parasitics, with the
# changed nets routed again, as a flow variant of its own.
ECO_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/cuesta_jta/eco
ECO_LOGS = $(WORK_HOME)/logs/ihp-sg13g2/cuesta_jta/eco
ORFS_ECO = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
           WORK_HOME=$(WORK_HOME) FLOW_VARIANT=eco NUM_CORES=$(NUM_CORES)
ECO_SCRIPTS = $(SCRIPTS)/eco_repair.tcl $(SCRIPTS)/eco_route.tcl $(SCRIPTS)/eco_common.tcl

# Parasitics
# Sign-off's extraction serves when it was made from this database. Otherwise the flow's own extraction of the
# final stage stands in, in a copy for each corner with sign-off's capacitance scale (1.12 slow, 0.88 fast). Read
# twice from one file for the two corners, it stopped the timer with an assertion after the first repairs.
SIGNOFF_DIR ?= $(CURDIR)/build/signoff/cuesta_jta
ECO_SIGNOFF_SPEF = slow $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef fast $(SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef
ECO_FLOW_SPEF = slow $(ECO_RESULTS)/eco_start_slow.spef fast $(ECO_RESULTS)/eco_start_fast.spef

# Repair and global routing
$(ECO_RESULTS)/6_0_eco_repair.odb: $(RESULTS)/6_final.odb $(ECO_SCRIPTS)
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	printf 'set ::clock_tree_built 1\nsource %s\n' $(SDC) > $(ECO_RESULTS)/eco_start.sdc
	sed 's/^\*C_UNIT .*/*C_UNIT 1.12 PF/' $(RESULTS)/6_final.spef > $(ECO_RESULTS)/eco_start_slow.spef
	sed 's/^\*C_UNIT .*/*C_UNIT 0.88 PF/' $(RESULTS)/6_final.spef > $(ECO_RESULTS)/eco_start_fast.spef
	if cmp -s $(SIGNOFF_DIR)/layout/final.odb $(RESULTS)/6_final.odb; then \
	  echo '$(ECO_SIGNOFF_SPEF)'; else echo '$(ECO_FLOW_SPEF)'; fi > $(ECO_RESULTS)/eco_parasitics.txt
	rm -f $@
	ECO_PARASITICS="$$(cat $(ECO_RESULTS)/eco_parasitics.txt)" \
	  $(ORFS_ECO) run RUN_SCRIPT=$(SCRIPTS)/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco_repair
	test -f $@

# Detailed routing
# The router can stop with DRT-1231 on pins of nets that the ECO did not touch. Their nets are then routed
# again from their guides, up to three attempts.
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_0_eco_repair.odb
	rm -f $@ $(ECO_RESULTS)/eco_reroute_pins.txt
	for attempt in 1 2 3; do \
	  ECO_PARASITICS="$$(cat $(ECO_RESULTS)/eco_parasitics.txt)" ECO_REROUTE_PINS=$(ECO_RESULTS)/eco_reroute_pins.txt \
	    $(ORFS_ECO) run RUN_SCRIPT=$(SCRIPTS)/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route_$$attempt; \
	  test -f $@ && break; \
	  pins=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \([^ ]*\) .*/\1/p' $(ECO_LOGS)/6_0_eco_route_$$attempt.log); \
	  test -n "$$pins" || exit 1; \
	  echo "$$pins" >> $(ECO_RESULTS)/eco_reroute_pins.txt; \
	done
	test -f $@
	cp $(ECO_RESULTS)/eco_start.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/eco_start.sdc $(ECO_RESULTS)/5_route.sdc

# Final report and GDS
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS_ECO) do-6_final.sdc do-6_report
	cp $(ECO_RESULTS)/eco_start.sdc $(ECO_RESULTS)/6_final.sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ORFS_ECO) do-gds

eco: $(ECO_RESULTS)/6_final.gds
