# CUESTA-JTA release 1.5: the clear after a cut codeword and the slave's reset crossings, metal-only on release 1.4

MENDS_SOURCE = eco/mends
MENDS_COPY = build/eco_mends
MENDS_PATCHES = $(sort $(wildcard $(MENDS_SOURCE)/*.patch))
MENDS_WORK = $(CURDIR)/build/mends
MENDS_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                $(MENDS_COPY)/design_from_root.json 2>/dev/null)

.PHONY: eco-mends-copy mends-synth mends-eco own-checks-mends

# Patched copy
# Release 1.4's copy with this change's patches applied, laid out as the project is.
$(MENDS_COPY)/design.json: $(UNC_COPY)/design.json $(MENDS_PATCHES) $(SAT_SOURCE)/copy_design.py
	rm -rf $(MENDS_COPY)
	mkdir -p $(MENDS_COPY)
	cp -r $(UNC_COPY)/rtl $(UNC_COPY)/tb $(UNC_COPY)/tests $(UNC_COPY)/flow $(UNC_COPY)/design.json $(MENDS_COPY)/
	for patch in $(MENDS_PATCHES); do \
	  patch -d $(MENDS_COPY) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	chmod +x $(MENDS_COPY)/tb/unit/*.sh
	python3 $(SAT_SOURCE)/copy_design.py $@ $(MENDS_COPY) > $(MENDS_COPY)/design_from_root.json

eco-mends-copy: $(MENDS_COPY)/design.json

# Synthesis of the patched RTL
# Release 1.4's synthesis of the patched copy, with release 1.4's constraints, in a work folder of its own. It waits
# for the copy itself and starts from nothing, since the flow's own synthesis rule follows the project's sources, not
# the copy's, so that a changed patch reaches it.
MENDS_SYNTH_RESULTS = $(MENDS_WORK)/results/ihp-sg13g2/cuesta_jta/mends_synth
$(MENDS_SYNTH_RESULTS)/1_2_yosys.v: $(MENDS_COPY)/design.json $(MENDS_SOURCE)/rtl.patch $(UNC_SOURCE)/rtl.patch $(RTL) \
                                    | $(UNC_SDC)
	rm -rf $(MENDS_SYNTH_RESULTS) $(MENDS_WORK)/logs/ihp-sg13g2/cuesta_jta/mends_synth \
	  $(MENDS_WORK)/objects/ihp-sg13g2/cuesta_jta/mends_synth
	$(GATED_MAKE) WORK_HOME=$(MENDS_WORK) FLOW_VARIANT=mends_synth SDC_FILE=$(UNC_SDC) \
	  VERILOG_FILES="$(addprefix $(CURDIR)/,$(MENDS_FILES))" synth

# Netlist that the changed database is proved against
# Release 1.4's proof netlist with the registers of changed_registers.txt on the patched synthesis's logic: their
# data, clock and reset pins each take the patched cone, which reaches the clock trees and resets by name.
MENDS_MERGED = $(MENDS_SYNTH_RESULTS)/1_2_yosys_merged.v
MENDS_JOINED = hclk_tree,core_clk,fe_clk_tree,hclk_core_rst_n,hclk_bus_rst_n,core_rst_n
$(MENDS_MERGED): $(MENDS_SYNTH_RESULTS)/1_2_yosys.v $(UNC_MERGED) $(SAT_SOURCE)/merge_netlist.py \
                 $(MENDS_SOURCE)/changed_registers.txt
	python3 $(SAT_SOURCE)/merge_netlist.py $(UNC_MERGED) $(MENDS_SYNTH_RESULTS)/1_2_yosys.v \
	  $(MENDS_SOURCE)/changed_registers.txt $@ --pins D,CLK,RESET_B --join $(MENDS_JOINED) --prefix mends_synth_

mends-synth: $(MENDS_MERGED)

# Change on the released database
# Release 1.4's database is copied, never changed. eco_mends.tcl finds the registers, nets and spares by query and
# reconnects them. The route step is release 1.4's, which routes the touched nets with every other wire held, on
# four threads so that the result repeats.
MENDS_RESULTS = $(MENDS_WORK)/results/ihp-sg13g2/cuesta_jta/mends
MENDS_REPORTS = $(MENDS_WORK)/reports/ihp-sg13g2/cuesta_jta/mends
MENDS_LOGS = $(MENDS_WORK)/logs/ihp-sg13g2/cuesta_jta/mends
MENDS_THREADS = 4
ORFS_MENDS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
             WORK_HOME=$(MENDS_WORK) FLOW_VARIANT=mends NUM_CORES=$(MENDS_THREADS)

$(MENDS_RESULTS)/6_0_changed.odb: $(UNC_RESULTS)/6_final.odb $(MENDS_SOURCE)/eco_mends.tcl
	@mkdir -p $(MENDS_RESULTS) $(MENDS_REPORTS) $(MENDS_LOGS)
	rm -f $@
	MENDS_INPUT_DB=$(UNC_RESULTS)/6_final.odb MENDS_OUTPUT_DB=$@ MENDS_ROLES=$(MENDS_RESULTS)/roles.txt \
	  MENDS_TOUCHED=$(MENDS_RESULTS)/touched.txt MENDS_MARKS=$(MENDS_RESULTS)/marks.txt \
	  openroad -exit -no_init -threads 1 $(MENDS_SOURCE)/eco_mends.tcl > $(MENDS_LOGS)/6_0_changed.log 2>&1 || \
	  { tail -n 20 $(MENDS_LOGS)/6_0_changed.log; exit 1; }
	grep "^Mends ECO" $(MENDS_LOGS)/6_0_changed.log
	test -f $@

# Route the change
# As release 1.4's route step: a neighbour that the router leaves a violation against is freed and the change routed
# again, and the routed nets are spliced into the layout. A trial on release 1.3's routed database before its closure
# ECO needed three attempts and freed five neighbours, so this change allows five.
MENDS_ROUTE_ENV = UNC_CHANGED_DB=$(MENDS_RESULTS)/6_0_changed.odb UNC_TOUCHED=$(MENDS_RESULTS)/touched.txt \
                  UNC_FREE=$(MENDS_RESULTS)/free_nets.txt UNC_MARKS=$(MENDS_RESULTS)/marks.txt \
                  UNC_RESULTS=$(MENDS_RESULTS) UNC_REPORTS=$(MENDS_REPORTS) UNC_ROUTE_END_ITERATION=12
$(MENDS_RESULTS)/6_final.odb: $(MENDS_RESULTS)/6_0_changed.odb $(UNC_SOURCE)/eco_uncorrectable_route.tcl \
                              $(UNC_SOURCE)/splice_routes.py
	rm -f $@ $(MENDS_RESULTS)/6_0_routed.def $(MENDS_RESULTS)/free_nets.txt
	touch $(MENDS_RESULTS)/free_nets.txt
	for attempt in 1 2 3 4 5; do \
	  $(MENDS_ROUTE_ENV) UNC_ROUTE_STEP=hold \
	    $(ORFS_MENDS) run RUN_SCRIPT=$(CURDIR)/$(UNC_SOURCE)/eco_uncorrectable_route.tcl RUN_LOG_NAME_STEM=6_0_hold_$$attempt \
	    || exit 1; \
	  $(MENDS_ROUTE_ENV) UNC_ROUTE_STEP=route \
	    $(ORFS_MENDS) run RUN_SCRIPT=$(CURDIR)/$(UNC_SOURCE)/eco_uncorrectable_route.tcl RUN_LOG_NAME_STEM=6_0_route_$$attempt \
	    && break; \
	  test $$attempt -lt 5 || exit 1; \
	  nets=$$(sed -n 's/^\s*srcs: //p' $(MENDS_REPORTS)/6_0_route_drc.rpt | tr ' ' '\n' | sed -n 's/^net://p' | sort -u \
	    | grep -vxF -f $(MENDS_RESULTS)/touched.txt | grep -vxF -f $(MENDS_RESULTS)/free_nets.txt); \
	  test -n "$$nets" || exit 1; \
	  echo "Freed for attempt $$((attempt + 1)): $$nets"; \
	  echo "$$nets" >> $(MENDS_RESULTS)/free_nets.txt; \
	done
	cat $(MENDS_RESULTS)/touched.txt $(MENDS_RESULTS)/free_nets.txt > $(MENDS_RESULTS)/routed_nets.txt
	python3 $(UNC_SOURCE)/splice_routes.py $(MENDS_RESULTS)/6_0_unrouted.def $(MENDS_RESULTS)/6_0_routed.def \
	  $(MENDS_RESULTS)/routed_nets.txt $(MENDS_RESULTS)/6_0_final.def
	$(MENDS_ROUTE_ENV) UNC_ROUTE_STEP=final \
	  $(ORFS_MENDS) run RUN_SCRIPT=$(CURDIR)/$(UNC_SOURCE)/eco_uncorrectable_route.tcl RUN_LOG_NAME_STEM=6_0_final
	test -f $@

# Constraints of the routed database
# Release 1.4's: the change adds no register and names none in an exception.
MENDS_LAYOUT_CONSTRAINTS = $(UNC_LAYOUT_CONSTRAINTS)
$(MENDS_RESULTS)/6_final.sdc: $(UNC_LAYOUT_CONSTRAINTS)/cuesta_jta_flow.sdc
	printf 'set ::clock_tree_built 1\nsource %s\n' $< > $@

$(MENDS_RESULTS)/6_final.gds: $(MENDS_RESULTS)/6_final.odb
	$(ORFS_MENDS) do-gds

# Spares taken by releases 1.4 and 1.5
$(MENDS_RESULTS)/spares_used.txt: $(MENDS_RESULTS)/6_0_changed.odb
	cat $(UNC_RESULTS)/roles.txt $(MENDS_RESULTS)/roles.txt > $@

mends-eco: $(MENDS_RESULTS)/6_final.gds $(MENDS_RESULTS)/6_final.sdc $(MENDS_MERGED) $(MENDS_RESULTS)/spares_used.txt

# Own checks on the release 1.5 database
# As release 1.4's, in the release 1.5 copy. The spare check is told the spares of both changes, the wire check
# holds every net outside this change's touched nets to release 1.4's wiring, and the base check compares the rebuilt
# release 1.4 final DEF with its release run's SHA-256.
MENDS_CHECKS = $(CURDIR)/build/own_checks_mends
MENDS_CHECKS_ENV = OUT=$(MENDS_CHECKS) RESULTS=$(MENDS_RESULTS) FINAL_RESULTS=$(MENDS_RESULTS) \
                   START_DB=$(SPARES_RESULTS)/2_floorplan.odb SKEW_CONSTRAINTS=$(MENDS_LAYOUT_CONSTRAINTS) \
                   SPARE_PATTERN='spare_*' SCAN_SPARE_PATTERN='$(SPARES_FLOP_PATTERN)' \
                   SPARE_USED=$(MENDS_RESULTS)/spares_used.txt
own-checks-mends: $(UNC_LAYOUT_CONSTRAINTS)/cuesta_jta_flow.sdc
	cd $(MENDS_COPY) && status=0; \
	$(MENDS_CHECKS_ENV) NETLIST=$(MENDS_RESULTS)/6_final.v BUILD=$(MENDS_CHECKS)/switching \
	  SWITCHING_CHECK=$(SWITCHING_CHECK) tests/run_own_checks.sh switching & switching=$$!; \
	$(MENDS_CHECKS_ENV) NETLIST=$(MENDS_RESULTS)/6_final.v BUILD=$(MENDS_CHECKS)/scan_shift \
	  DB=$(MENDS_RESULTS)/6_final.odb SRAM_TIMING_BUILD=$(MENDS_CHECKS)/sram_timing \
	  tests/run_own_checks.sh clock_skew clock_gates utilization scan_shift sram_timing || status=1; \
	$(MENDS_CHECKS_ENV) DB=$(MENDS_RESULTS)/6_final.odb ODB=$(MENDS_RESULTS)/6_final.odb \
	  tests/run_own_checks.sh spare_cells || status=1; \
	$(MENDS_CHECKS_ENV) BEFORE_DEF=$(UNC_RESULTS)/6_final.def AFTER_DEF=$(MENDS_RESULTS)/6_final.def \
	  CHANGE_NETS=$(MENDS_RESULTS)/touched.txt BASE_DEF=$(UNC_RESULTS)/6_final.def \
	  BASE_SUMS=$(CURDIR)/$(MENDS_SOURCE)/release_1_4_final_def.sha256 \
	  tests/run_own_checks.sh wire_hold release_base || status=1; \
	$(MENDS_CHECKS_ENV) SOURCE=netlist NETLIST=$(MENDS_SYNTH_RESULTS)/1_2_yosys.v BUILD=$(MENDS_CHECKS)/four_state \
	  tests/run_own_checks.sh four_state || status=1; \
	wait $$switching || status=1; \
	exit $$status

# Worst paths of the change
# The worst setup path at the slow corner and hold path at the fast corner through each new net, in each mode, from
# sign-off's own extraction of the changed database. Each mode and corner gets a session of its own.
MENDS_PATHS = $(MENDS_WORK)/change_paths
MENDS_SIGNOFF = build/signoff/cuesta_jta_mends
.PHONY: change-paths-mends
change-paths-mends:
	mkdir -p $(MENDS_PATHS)
	status=0; \
	for mode in mode_a mode_b shift; do \
	  for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	    log=$(MENDS_PATHS)/$${mode}_$${corner%%:*}.log; \
	    PATHS_DB=$(MENDS_RESULTS)/6_final.odb PATHS_SDC=$(MENDS_LAYOUT_CONSTRAINTS)/cuesta_jta_$$mode.sdc \
	      PATHS_SPEF=$(MENDS_SIGNOFF)/parasitics/$${corner#*:}.spef PATHS_CORNER=$${corner%%:*} PATHS_MODE=$$mode \
	      timeout 1200 openroad -exit -no_init -threads 1 $(MENDS_SOURCE)/report_change_paths.tcl > $$log 2>&1 || status=1; \
	    grep "^Change paths .* worst" $$log || { echo "FAIL no change paths in $$log"; status=1; }; \
	  done; \
	done; \
	exit $$status

# Hand-off views and pin table of release 1.5
MENDS_VIEWS = $(MENDS_WORK)/views
MENDS_VIEWS_MAKE = $(MAKE) --no-print-directory -o $(MENDS_RESULTS)/6_final.odb -o $(MENDS_RESULTS)/6_final.gds \
                   WORK_HOME=$(MENDS_WORK) FLOW_VARIANT=mends ECO_RESULTS=$(MENDS_RESULTS) VIEWS=$(MENDS_VIEWS) \
                   VIEW_CONSTRAINTS=$(MENDS_LAYOUT_CONSTRAINTS) VIEWS_RUN=$(or $(MENDS_VIEWS_RUN),mends) \
                   VIEW_PT_OUT_STAGE='u_pass_through.east_stage*'
.PHONY: views-mends pin-table-mends
views-mends: | $(UNC_LAYOUT_CONSTRAINTS)/cuesta_jta_flow.sdc
	$(MENDS_VIEWS_MAKE) views
pin-table-mends: | $(UNC_LAYOUT_CONSTRAINTS)/cuesta_jta_flow.sdc
	$(MENDS_VIEWS_MAKE) pin-table

# Picture of the change
# The taken spares (magenta) and the routed wires of the change (cyan) over the dimmed routed layout, in the window
# that holds the AHB slave's cluster, the syndrome's flops and the decoder's idle term. Release 1.4's scripts draw it.
MENDS_IMAGE_WINDOW ?= 60 60 900 1260
.PHONY: image-mends
image-mends: $(MENDS_RESULTS)/6_final.gds
	CHANGE_DB=$(MENDS_RESULTS)/6_final.odb CHANGE_ROLES=$(MENDS_RESULTS)/roles.txt \
	  CHANGE_NETS=$(MENDS_RESULTS)/routed_nets.txt CHANGE_SPARES=$(MENDS_RESULTS)/change_spares.txt \
	  CHANGE_WIRES=$(MENDS_RESULTS)/change_wires.txt \
	  openroad -exit -no_init -threads 1 $(UNC_SOURCE)/change_boxes.tcl
	IMAGE_GDS=$(MENDS_RESULTS)/6_final.gds IMAGE_LYP=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  CHANGE_SPARES=$(MENDS_RESULTS)/change_spares.txt CHANGE_WIRES=$(MENDS_RESULTS)/change_wires.txt \
	  IMAGE_WINDOW="$(MENDS_IMAGE_WINDOW)" IMAGE_PNG=$(MENDS_RESULTS)/change_mends.png \
	  QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) $(UNC_SOURCE)/change_image.py

# Standard cell models side by side
# The worst slack of each path group of release 1.5's routed database with the flow's standard cell models (those
# that the flow and sign-off read) and with the kit's later revision, setup at the slow corner and hold at the fast
# corner in each mode, on sign-off's extraction. A report for reading, not a check.
MENDS_PROBE = $(MENDS_WORK)/liberty_probe
.PHONY: liberty-probe-mends
liberty-probe-mends:
	mkdir -p $(MENDS_PROBE)
	status=0; \
	for libs in flow kit; do \
	  for mode in mode_a mode_b shift; do \
	    for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	      log=$(MENDS_PROBE)/$${libs}_$${mode}_$${corner%%:*}.log; \
	      PROBE_DB=$(MENDS_RESULTS)/6_final.odb PROBE_SDC=$(MENDS_LAYOUT_CONSTRAINTS)/cuesta_jta_$$mode.sdc \
	        PROBE_SPEF=$(MENDS_SIGNOFF)/parasitics/$${corner#*:}.spef PROBE_CORNER=$${corner%%:*} PROBE_MODE=$$mode \
	        PROBE_LIBS=$$libs timeout 1200 openroad -exit -no_init -threads 1 $(MENDS_SOURCE)/liberty_probe.tcl \
	        > $$log 2>&1 || status=1; \
	      grep "^Liberty probe" $$log || { echo "FAIL no probe lines in $$log"; status=1; }; \
	    done; \
	  done; \
	done; \
	exit $$status
