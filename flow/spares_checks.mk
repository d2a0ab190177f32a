# CUESTA-JTA release 1.3 own checks

# Own checks on the release 1.3 database
# Release 1.2's checks run the same way in the patched copy, with the spare cell check added. The spares are placed
# after global placement, so the utilization check adds their area from the final database (SPARE_PATTERN), and
# the scan trace lets spare flops with tied inputs stay off the chains (SCAN_SPARE_PATTERN).
SPARES_CHECKS = $(CURDIR)/build/own_checks_spares
SPARES_CHECKS_ENV = OUT=$(SPARES_CHECKS) RESULTS=$(SPARES_FINAL) FINAL_RESULTS=$(SPARES_FINAL) \
                    START_DB=$(SPARES_RESULTS)/2_floorplan.odb SKEW_CONSTRAINTS=$(GATED_CONSTRAINTS) \
                    SPARE_PATTERN='spare_*' SCAN_SPARE_PATTERN='^spare_'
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
