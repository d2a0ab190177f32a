# CUESTA-JTA release 1.3 own checks

# Own checks on the release 1.3 database
# Release 1.2's checks run the same way in the patched copy, with the spare cell check added. The spares are placed
# after global placement, so the utilization check adds their area from the final database (SPARE_PATTERN), and
# the scan trace lets spare flops with tied inputs stay off the chains (SCAN_SPARE_PATTERN).
SPARES_FLOP_PATTERN = ^spare_
SPARES_CHECKS = $(CURDIR)/build/own_checks_spares
SPARES_CHECKS_ENV = OUT=$(SPARES_CHECKS) RESULTS=$(SPARES_FINAL) FINAL_RESULTS=$(SPARES_FINAL) \
                    START_DB=$(SPARES_RESULTS)/2_floorplan.odb SKEW_CONSTRAINTS=$(GATED_CONSTRAINTS) \
                    SPARE_PATTERN='spare_*' SCAN_SPARE_PATTERN='$(SPARES_FLOP_PATTERN)'
.PHONY: own-checks-spares
own-checks-spares: $(GATED_SDC)
	cd $(SAT_COPY) && status=0; \
	$(SPARES_CHECKS_ENV) NETLIST=$(SPARES_FINAL)/6_final.v BUILD=$(SPARES_CHECKS)/switching \
	  SWITCHING_CHECK=$(SWITCHING_CHECK) tests/run_own_checks.sh switching & switching=$$!; \
	$(SPARES_CHECKS_ENV) NETLIST=$(SPARES_FINAL)/6_final.v BUILD=$(SPARES_CHECKS)/scan_shift \
	  DB=$(SPARES_FINAL)/6_final.odb SRAM_TIMING_BUILD=$(SPARES_CHECKS)/sram_timing \
	  tests/run_own_checks.sh clock_skew clock_gates utilization scan_shift sram_timing || status=1; \
	$(SPARES_CHECKS_ENV) DB=$(SPARES_FINAL)/6_final.odb ODB=$(SPARES_FINAL)/6_final.odb \
	  tests/run_own_checks.sh spare_cells || status=1; \
	$(SPARES_CHECKS_ENV) SOURCE=netlist NETLIST=$(SPARES_RESULTS)/1_2_yosys.v BUILD=$(SPARES_CHECKS)/four_state \
	  tests/run_own_checks.sh four_state || status=1; \
	wait $$switching || status=1; \
	exit $$status

# Constraint and floorplan checks on the release 1.3 placement
# check-setup and check-floorplan run as for release 1.0 on the legalized placement and, where it is kept, on the
# global placement with the spares. Each database gets a work folder of its own, in which the floorplan check's
# settings file is written again by the flow with the spares build's variables. Spare flops are left out of the
# unclocked register and scan items only while their clock and every other input sit on a tie cell's net.
SPARES_PLACE_CHECKS = $(CURDIR)/build/checks_spares
SPARES_PLACE_DB = $(SPARES_RESULTS)/3_place.odb
SPARES_GLOBAL_DB = $(wildcard $(SPARES_RESULTS)/3_3_place_gp.odb)
spares_place_check = status=0; \
  for run in $(SPARES_PLACE_DB):1 $(addsuffix :0,$(SPARES_GLOBAL_DB)); do \
    database=$${run%:*}; \
    work=$(SPARES_PLACE_CHECKS)/$$(basename $$database .odb); \
    echo "=== $(1) on $$database"; \
    if [ ! -f $$database ]; then echo "FAIL $$database not found"; status=1; continue; fi; \
    rm -f $$work/objects/ihp-sg13g2/cuesta_jta/$(SPARES_VARIANT)/vars.tcl; \
    SCAN_SPARE_PATTERN='$(SPARES_FLOP_PATTERN)' $(SPARES_MAKE) WORK_HOME=$$work NUM_CORES=1 $(1) \
      CHECK_DB=$$database CHECK_LEGAL=$${run\#\#*:} || status=1; \
  done; \
  exit $$status

.PHONY: check-setup-spares check-floorplan-spares check-spares-fails
check-setup-spares: | $(GATED_SDC)
	@$(call spares_place_check,check-setup)

check-floorplan-spares: | $(GATED_SDC)
	@$(call spares_place_check,check-floorplan)

# Show that a spare flop in use is judged as any other flop
# In copies of the legalized placement one spare flop at a time has its clock or its reset floating (constraint
# check), or its clock on the nearest register's clock net or floating (floorplan check). A further copy loses a
# lockup latch behind a clock gate, which the floorplan check must still ask for.
check-spares-fails: | $(GATED_SDC)
	status=0; \
	SCAN_SPARE_PATTERN='$(SPARES_FLOP_PATTERN)' CHECK_DB=$(SPARES_PLACE_DB) OUT=$(SPARES_PLACE_CHECKS)/bad_setup \
	  MAKE="$(MAKE)" tests/check_setup/run_spares_bad_inputs.sh || status=1; \
	SCAN_SPARE_PATTERN='$(SPARES_FLOP_PATTERN)' CHECK_DB=$(SPARES_PLACE_DB) OUT=$(SPARES_PLACE_CHECKS)/bad_floorplan \
	  MAKE="$(MAKE)" tests/check_floorplan/run_spares_bad_inputs.sh || status=1; \
	exit $$status
