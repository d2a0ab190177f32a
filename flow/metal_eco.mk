# CUESTA-JTA metal-only change on release 1.3

# A hold fix as a metal-only change would make it (specification, A metal-only change): the flop data pin with the
# least hold slack at the fast corner, among those with METAL_ECO_SETUP_ROOM of setup slack at the slow corner and a
# free spare sg13g2_dlygate4sd3_1 within METAL_ECO_REACH, gets that spare spliced in front of it. Only the touched
# nets are routed again. metal-eco-check then holds the new GDS to the input's on every layer outside the metal and
# via stack and on the cell placements. Neither target is part of make signoff.
METAL_ECO_INPUT ?= $(SPARES_FINAL)/6_final.odb
METAL_ECO_WORK ?= $(CURDIR)/build/metal_eco
METAL_ECO_SDC ?= $(GATED_CONSTRAINTS)/cuesta_jta_mode_a.sdc
METAL_ECO_SETUP_ROOM ?= 1.0
METAL_ECO_REACH ?= 150
METAL_ECO_THREADS ?= 2
METAL_ECO_RESULTS = $(METAL_ECO_WORK)/results/ihp-sg13g2/cuesta_jta/metal_eco
METAL_ECO_LOGS = $(METAL_ECO_WORK)/logs/ihp-sg13g2/cuesta_jta/metal_eco
METAL_ECO_TIMING = $(METAL_ECO_WORK)/timing
ORFS_METAL_ECO = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                 WORK_HOME=$(METAL_ECO_WORK) FLOW_VARIANT=metal_eco NUM_CORES=$(METAL_ECO_THREADS)

# Time one corner of a database
# Each corner runs in a session of its own, on a copy of the extraction with sign-off's capacitance scale (1.12
# slow, 0.88 fast). Arguments: stage, corner, database, extraction.
define metal_eco_slacks
	sed 's/^\*C_UNIT .*/*C_UNIT $(if $(filter slow,$(2)),1.12,0.88) PF/' $(4) > $(METAL_ECO_TIMING)/$(1)_$(2).spef
	METAL_ECO_STEP=slacks METAL_ECO_STAGE=$(1) METAL_ECO_CORNER=$(2) METAL_ECO_DB=$(3) METAL_ECO_SDC=$(METAL_ECO_SDC) \
	  METAL_ECO_SPEF=$(METAL_ECO_TIMING)/$(1)_$(2).spef METAL_ECO_SLACKS=$(METAL_ECO_TIMING)/$(1)_$(2).txt \
	  METAL_ECO_ENDPOINT=$(METAL_ECO_TIMING)/endpoint.txt \
	  timeout 1800 openroad -exit -no_init -threads $(METAL_ECO_THREADS) $(SCRIPTS)/metal_eco.tcl \
	  > $(METAL_ECO_TIMING)/$(1)_$(2).log 2>&1 || { tail -n 20 $(METAL_ECO_TIMING)/$(1)_$(2).log; exit 1; }
	grep "^Metal ECO" $(METAL_ECO_TIMING)/$(1)_$(2).log
endef

.PHONY: metal-eco metal-eco-check

# Change, route and stream the layout
# The router can stop with DRT-1231 on a pin without access or DRT-1010 on a wire that it reads back wrongly, on
# nets that the change did not touch. Those nets are then routed again too, up to three attempts.
metal-eco:
	@test -f $(METAL_ECO_INPUT) || { echo "Metal ECO: $(METAL_ECO_INPUT) not found"; exit 1; }
	@test -f $(METAL_ECO_SDC) || { echo "Metal ECO: $(METAL_ECO_SDC) not found, make $(GATED_SDC) first"; exit 1; }
	rm -rf $(METAL_ECO_RESULTS) $(METAL_ECO_TIMING) $(METAL_ECO_LOGS)/metal_eco_*.log
	mkdir -p $(METAL_ECO_RESULTS) $(METAL_ECO_TIMING)
	$(call metal_eco_slacks,before,fast,$(METAL_ECO_INPUT),$(METAL_ECO_INPUT:.odb=.spef))
	$(call metal_eco_slacks,before,slow,$(METAL_ECO_INPUT),$(METAL_ECO_INPUT:.odb=.spef))
	for attempt in 1 2 3; do \
	  METAL_ECO_STEP=change METAL_ECO_DB=$(METAL_ECO_INPUT) METAL_ECO_SETUP_ROOM=$(METAL_ECO_SETUP_ROOM) \
	  METAL_ECO_REACH=$(METAL_ECO_REACH) METAL_ECO_FAST_SLACKS=$(METAL_ECO_TIMING)/before_fast.txt \
	  METAL_ECO_SLOW_SLACKS=$(METAL_ECO_TIMING)/before_slow.txt METAL_ECO_ENDPOINT=$(METAL_ECO_TIMING)/endpoint.txt \
	  METAL_ECO_REROUTE=$(METAL_ECO_TIMING)/reroute.txt \
	    $(ORFS_METAL_ECO) run RUN_SCRIPT=$(SCRIPTS)/metal_eco.tcl RUN_LOG_NAME_STEM=metal_eco_$$attempt; \
	  test -f $(METAL_ECO_RESULTS)/6_final.odb && break; \
	  log=$(METAL_ECO_LOGS)/metal_eco_$$attempt.log; \
	  nets=$$(sed -n -e 's/.*\[ERROR DRT-1231\] Pin \([^ ]*\) .*/pin \1/p' \
	    -e 's/.*\[ERROR DRT-1010\] .* on net \(.*\)$$/net \1/p' $$log); \
	  test -n "$$nets" || exit 1; \
	  echo "$$nets" >> $(METAL_ECO_TIMING)/reroute.txt; \
	done
	test -f $(METAL_ECO_RESULTS)/6_final.spef
	$(ORFS_METAL_ECO) do-gds
	$(call metal_eco_slacks,after,fast,$(METAL_ECO_RESULTS)/6_final.odb,$(METAL_ECO_RESULTS)/6_final.spef)
	$(call metal_eco_slacks,after,slow,$(METAL_ECO_RESULTS)/6_final.odb,$(METAL_ECO_RESULTS)/6_final.spef)
	grep -h "^Metal ECO" $(addprefix $(METAL_ECO_TIMING)/,before_fast.log before_slow.log) $(METAL_ECO_LOGS)/metal_eco_*.log \
	  $(addprefix $(METAL_ECO_TIMING)/,after_fast.log after_slow.log) > $(METAL_ECO_WORK)/summary.txt
	cat $(METAL_ECO_WORK)/summary.txt

# Base layers of the change
# The bad input moves one delay cell of the new GDS by a site, which the check must find.
metal-eco-check:
	BEFORE_GDS=$(METAL_ECO_INPUT:.odb=.gds) AFTER_GDS=$(METAL_ECO_RESULTS)/6_final.gds OUT=$(METAL_ECO_WORK)/check \
	  PYTHON_EXE=$(PYTHON_EXE) tests/metal_eco/run.sh
	BEFORE_GDS=$(METAL_ECO_INPUT:.odb=.gds) AFTER_GDS=$(METAL_ECO_RESULTS)/6_final.gds OUT=$(METAL_ECO_WORK)/check \
	  PYTHON_EXE=$(PYTHON_EXE) tests/metal_eco/run_bad_input.sh
