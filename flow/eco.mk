# CUESTA-JTA ECO on the routed database

# Two rounds, each a flow variant stage of its own: the clock round regroups and moves core_clk tree buffers
# (eco_clock.tcl), the repair round mends hold, slew and capacitance from the clock round's extraction
# (eco_repair.tcl). Each round's changed nets are routed again (eco_route.tcl).
ECO_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/cuesta_jta/eco
ECO_LOGS = $(WORK_HOME)/logs/ihp-sg13g2/cuesta_jta/eco
ECO_OBJECTS = $(WORK_HOME)/objects/ihp-sg13g2/cuesta_jta/eco
ORFS_ECO = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
           WORK_HOME=$(WORK_HOME) FLOW_VARIANT=eco NUM_CORES=$(NUM_CORES)
ECO_SCRIPTS = $(SCRIPTS)/eco_route.tcl $(SCRIPTS)/eco_common.tcl

# Parasitics
# The clock round reads the flow's extraction of the final stage, in a copy for each corner with sign-off's
# capacitance scale (1.12 slow, 0.88 fast); read twice from one file for the two corners, it stopped the timer with
# an assertion. The repair round reads the clock round's extraction, written the same way.
ECO_START_SPEF = slow $(ECO_RESULTS)/eco_start_slow.spef fast $(ECO_RESULTS)/eco_start_fast.spef
ECO_CLOCK_SPEF = slow $(ECO_OBJECTS)/6_0_eco_clock_slow.spef fast $(ECO_OBJECTS)/6_0_eco_clock_fast.spef

# Detailed routing of a round
# The router can stop with DRT-1231 on pins of nets that the round did not touch. Their nets are then routed
# again from their guides, up to three attempts. Arguments: input, output, stem, parasitics.
define eco_route_round
	rm -f $(ECO_RESULTS)/$(2) $(ECO_RESULTS)/$(3)_reroute_pins.txt
	for attempt in 1 2 3; do \
	  ECO_PARASITICS="$(4)" ECO_REROUTE_PINS=$(ECO_RESULTS)/$(3)_reroute_pins.txt \
	  ECO_ROUTE_INPUT=$(1) ECO_ROUTE_OUTPUT=$(2) ECO_ROUTE_STEM=$(3) \
	    $(ORFS_ECO) run RUN_SCRIPT=$(SCRIPTS)/eco_route.tcl RUN_LOG_NAME_STEM=$(3)_$$attempt; \
	  test -f $(ECO_RESULTS)/$(2) && break; \
	  pins=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \([^ ]*\) .*/\1/p' $(ECO_LOGS)/$(3)_$$attempt.log); \
	  test -n "$$pins" || exit 1; \
	  echo "$$pins" >> $(ECO_RESULTS)/$(3)_reroute_pins.txt; \
	done
	test -f $(ECO_RESULTS)/$(2)
endef

# Clock round
# A layout whose tree needs no mending passes ECO_CLOCK_ROUND=0: its routed database and extraction then go to the
# repair round unchanged.
# ECO_CLOCK_SCRIPT names the round's script, release 1.0's by default; it reads the final stage's extraction.
ECO_CLOCK_ROUND ?= 1
ECO_CLOCK_SCRIPT ?= $(SCRIPTS)/eco_clock.tcl
ifeq ($(ECO_CLOCK_ROUND),0)
$(ECO_RESULTS)/6_0_eco_clock.odb: $(RESULTS)/6_final.odb
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_OBJECTS)
	printf 'set ::clock_tree_built 1\nsource %s\n' $(SDC) > $(ECO_RESULTS)/eco_start.sdc
	sed 's/^\*C_UNIT .*/*C_UNIT 1.12 PF/' $(RESULTS)/6_final.spef > $(ECO_OBJECTS)/6_0_eco_clock_slow.spef
	sed 's/^\*C_UNIT .*/*C_UNIT 0.88 PF/' $(RESULTS)/6_final.spef > $(ECO_OBJECTS)/6_0_eco_clock_fast.spef
	cp $(RESULTS)/6_final.odb $@
else
$(ECO_RESULTS)/6_0_eco_clock_global.odb: $(RESULTS)/6_final.odb $(ECO_CLOCK_SCRIPT) $(SCRIPTS)/clock_regroup.tcl \
                                         $(ECO_SCRIPTS)
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	printf 'set ::clock_tree_built 1\nsource %s\n' $(SDC) > $(ECO_RESULTS)/eco_start.sdc
	sed 's/^\*C_UNIT .*/*C_UNIT 1.12 PF/' $(RESULTS)/6_final.spef > $(ECO_RESULTS)/eco_start_slow.spef
	sed 's/^\*C_UNIT .*/*C_UNIT 0.88 PF/' $(RESULTS)/6_final.spef > $(ECO_RESULTS)/eco_start_fast.spef
	rm -f $@
	ECO_PARASITICS="$(ECO_START_SPEF)" $(ORFS_ECO) run RUN_SCRIPT=$(ECO_CLOCK_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco_clock
	test -f $@

$(ECO_RESULTS)/6_0_eco_clock.odb: $(ECO_RESULTS)/6_0_eco_clock_global.odb
	$(call eco_route_round,6_0_eco_clock_global.odb,6_0_eco_clock.odb,6_0_eco_clock_route,$(ECO_START_SPEF))
	cp $(ECO_OBJECTS)/6_0_eco_clock_route_slow.spef $(ECO_OBJECTS)/6_0_eco_clock_slow.spef
	cp $(ECO_OBJECTS)/6_0_eco_clock_route_fast.spef $(ECO_OBJECTS)/6_0_eco_clock_fast.spef
endif

# Repair round
$(ECO_RESULTS)/6_0_eco_repair.odb: $(ECO_RESULTS)/6_0_eco_clock.odb $(SCRIPTS)/eco_repair.tcl
	rm -f $@
	ECO_PARASITICS="$(ECO_CLOCK_SPEF)" \
	  $(ORFS_ECO) run RUN_SCRIPT=$(SCRIPTS)/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco_repair
	test -f $@

# Hold round
# ECO_HOLD_ROUND=1 routes the repair round, then mends hold to ECO_HOLD_MARGIN from that extraction
# (eco_hold.tcl) and routes again. Without it, the repair round's changes go straight to the final routing.
ECO_HOLD_ROUND ?= 0
ECO_REPAIR_SPEF = slow $(ECO_OBJECTS)/6_0_eco_route_slow.spef fast $(ECO_OBJECTS)/6_0_eco_route_fast.spef
ifeq ($(ECO_HOLD_ROUND),1)
$(ECO_RESULTS)/6_0_eco_repair_routed.odb: $(ECO_RESULTS)/6_0_eco_repair.odb
	$(call eco_route_round,6_0_eco_repair.odb,6_0_eco_repair_routed.odb,6_0_eco_route,$(ECO_CLOCK_SPEF))

$(ECO_RESULTS)/6_0_eco_hold.odb: $(ECO_RESULTS)/6_0_eco_repair_routed.odb $(SCRIPTS)/eco_hold.tcl
	rm -f $@
	ECO_PARASITICS="$(ECO_REPAIR_SPEF)" \
	  $(ORFS_ECO) run RUN_SCRIPT=$(SCRIPTS)/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold
	test -f $@

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_0_eco_hold.odb
	$(call eco_route_round,6_0_eco_hold.odb,6_1_fill.odb,6_0_eco_hold_route,$(ECO_REPAIR_SPEF))
	cp $(ECO_RESULTS)/eco_start.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/eco_start.sdc $(ECO_RESULTS)/5_route.sdc
else
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_0_eco_repair.odb
	$(call eco_route_round,6_0_eco_repair.odb,6_1_fill.odb,6_0_eco_route,$(ECO_CLOCK_SPEF))
	cp $(ECO_RESULTS)/eco_start.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/eco_start.sdc $(ECO_RESULTS)/5_route.sdc
endif

# Final report and GDS
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS_ECO) do-6_final.sdc do-6_report
	cp $(ECO_RESULTS)/eco_start.sdc $(ECO_RESULTS)/6_final.sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ORFS_ECO) do-gds

eco: $(ECO_RESULTS)/6_final.gds
