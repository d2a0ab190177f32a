# CUESTA-JTA release 1.4: STATUS.UNCORRECTABLE as a metal-only change on the release 1.3 database

UNC_SOURCE = eco/uncorrectable
UNC_COPY = build/eco_uncorrectable
UNC_PATCHES = $(sort $(wildcard $(UNC_SOURCE)/*.patch))
UNC_WORK = $(CURDIR)/build/uncorrectable
UNC_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
              $(UNC_COPY)/design_from_root.json 2>/dev/null)

.PHONY: eco-uncorrectable-copy uncorrectable-synth

# Patched copy
# Release 1.3's sources are the saturation copy. The release 1.4 copy is that copy with this change's patches
# applied, laid out as the project is, so that the benches and own checks run in it unchanged.
$(UNC_COPY)/design.json: $(SAT_COPY)/design.json $(UNC_PATCHES) $(SAT_SOURCE)/copy_design.py
	rm -rf $(UNC_COPY)
	mkdir -p $(UNC_COPY)
	cp -r $(SAT_COPY)/rtl $(SAT_COPY)/tb $(SAT_COPY)/tests $(SAT_COPY)/flow $(SAT_COPY)/design.json $(UNC_COPY)/
	for patch in $(UNC_PATCHES); do \
	  patch -d $(UNC_COPY) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	python3 $(SAT_SOURCE)/copy_design.py $@ $(UNC_COPY) > $(UNC_COPY)/design_from_root.json

eco-uncorrectable-copy: $(UNC_COPY)/design.json

# Constraints of release 1.4
# Release 1.3's constraints (the gated ones) with the new synchronizer among the crossing's destinations.
UNC_CONSTRAINTS = $(CURDIR)/build/uncorrectable_constraints
UNC_SDC = $(UNC_CONSTRAINTS)/cuesta_jta_flow.sdc
$(UNC_SDC): $(UNC_COPY)/design.json
	rm -rf $(UNC_CONSTRAINTS)
	mkdir -p $(UNC_CONSTRAINTS)
	for file in $(UNC_COPY)/flow/constraints/*.sdc; do \
	  sed 's/u_fifo\.beat_word\*/u_fifo.beat_data* u_fifo.beat_phase* u_fifo.beat_first* u_fifo.beat_code*/' \
	    $$file > $(UNC_CONSTRAINTS)/$$(basename $$file) || exit 1; \
	done

# Synthesis of the patched RTL
# Release 1.3's synthesis (release 1.2's, with the clock gates) of the patched copy, in a work folder of its own. Its
# netlist names the new registers and gives their next-state logic.
UNC_SYNTH_RESULTS = $(UNC_WORK)/results/ihp-sg13g2/cuesta_jta/uncorrectable_synth
$(UNC_SYNTH_RESULTS)/1_2_yosys.v: $(UNC_SOURCE)/rtl.patch $(UNC_SOURCE)/constraints.patch $(RTL) | $(UNC_SDC)
	$(GATED_MAKE) WORK_HOME=$(UNC_WORK) FLOW_VARIANT=uncorrectable_synth SDC_FILE=$(UNC_SDC) \
	  VERILOG_FILES="$(addprefix $(CURDIR)/,$(UNC_FILES))" synth

# Netlist that the changed database is proved against
# As for release 1.1, release 1.3's synthesis with the new registers and the changed register of
# changed_registers.txt, each with its fan-in cone from the patched synthesis, so that the proof does not meet logic
# that ABC restructured elsewhere.
SPARES_SYNTH = $(SPARES_RESULTS)/1_2_yosys.v
UNC_MERGED = $(UNC_SYNTH_RESULTS)/1_2_yosys_merged.v
$(UNC_MERGED): $(UNC_SYNTH_RESULTS)/1_2_yosys.v $(SAT_SOURCE)/merge_netlist.py $(UNC_SOURCE)/changed_registers.txt
	python3 $(SAT_SOURCE)/merge_netlist.py $(SPARES_SYNTH) $(UNC_SYNTH_RESULTS)/1_2_yosys.v \
	  $(UNC_SOURCE)/changed_registers.txt $@

uncorrectable-synth: $(UNC_MERGED)

# Change on the released database
# The release 1.3 database is copied, never changed. eco_uncorrectable.tcl finds the nets and the spares of the
# change by query and reconnects them, and eco_uncorrectable_route.tcl routes the touched nets with every other
# wire held. Both run on four threads, so that the result repeats.
UNC_RESULTS = $(UNC_WORK)/results/ihp-sg13g2/cuesta_jta/uncorrectable
UNC_REPORTS = $(UNC_WORK)/reports/ihp-sg13g2/cuesta_jta/uncorrectable
UNC_LOGS = $(UNC_WORK)/logs/ihp-sg13g2/cuesta_jta/uncorrectable
UNC_THREADS = 4
ORFS_UNC = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
           WORK_HOME=$(UNC_WORK) FLOW_VARIANT=uncorrectable NUM_CORES=$(UNC_THREADS)

$(UNC_RESULTS)/6_0_changed.odb: $(SPARES_FINAL)/6_final.odb $(UNC_SOURCE)/eco_uncorrectable.tcl
	@mkdir -p $(UNC_RESULTS) $(UNC_REPORTS) $(UNC_LOGS)
	rm -f $@
	UNC_INPUT_DB=$(SPARES_FINAL)/6_final.odb UNC_OUTPUT_DB=$@ UNC_ROLES=$(UNC_RESULTS)/roles.txt \
	  UNC_TOUCHED=$(UNC_RESULTS)/touched.txt UNC_MARKS=$(UNC_RESULTS)/marks.txt \
	  openroad -exit -no_init -threads 1 $(UNC_SOURCE)/eco_uncorrectable.tcl > $(UNC_LOGS)/6_0_changed.log 2>&1 || \
	  { tail -n 20 $(UNC_LOGS)/6_0_changed.log; exit 1; }
	grep "^Uncorrectable ECO" $(UNC_LOGS)/6_0_changed.log
	test -f $@

# Constraints of the routed database
# The layout holds the synchronizer in two spare flops, so the constraints name them in place of the RTL's
# synchronizer.
UNC_LAYOUT_CONSTRAINTS = $(CURDIR)/build/uncorrectable_layout_constraints
$(UNC_LAYOUT_CONSTRAINTS)/cuesta_jta_flow.sdc: $(UNC_SDC) $(UNC_RESULTS)/6_0_changed.odb
	rm -rf $(UNC_LAYOUT_CONSTRAINTS)
	mkdir -p $(UNC_LAYOUT_CONSTRAINTS)
	spares="$$(awk '$$1 ~ /^u_ahb\.u_uncorrectable_sync/ { printf "%s ", $$2 }' $(UNC_RESULTS)/roles.txt)"; \
	test -n "$$spares" || exit 1; \
	for file in $(UNC_CONSTRAINTS)/*.sdc; do \
	  sed "s/u_ahb\.u_uncorrectable_sync\*/$${spares% }/" $$file > $(UNC_LAYOUT_CONSTRAINTS)/$$(basename $$file) || exit 1; \
	done
	grep -c "spare_" $(UNC_LAYOUT_CONSTRAINTS)/*.sdc

# Route the change
# The held layout goes to a routing session of its own. Where the router leaves a violation against a held net,
# that neighbour is freed (free_nets.txt) and the change routed again, up to three attempts. The routed nets are then
# spliced into the layout, which is read back with its do-not-touch marks.
UNC_ROUTE_ENV = UNC_CHANGED_DB=$(UNC_RESULTS)/6_0_changed.odb UNC_TOUCHED=$(UNC_RESULTS)/touched.txt \
                UNC_FREE=$(UNC_RESULTS)/free_nets.txt UNC_MARKS=$(UNC_RESULTS)/marks.txt UNC_RESULTS=$(UNC_RESULTS) \
                UNC_REPORTS=$(UNC_REPORTS) UNC_ROUTE_END_ITERATION=12
$(UNC_RESULTS)/6_final.odb: $(UNC_RESULTS)/6_0_changed.odb $(UNC_SOURCE)/eco_uncorrectable_route.tcl \
                            $(UNC_SOURCE)/splice_routes.py
	rm -f $@ $(UNC_RESULTS)/6_0_routed.def $(UNC_RESULTS)/free_nets.txt
	touch $(UNC_RESULTS)/free_nets.txt
	for attempt in 1 2 3; do \
	  $(UNC_ROUTE_ENV) UNC_ROUTE_STEP=hold \
	    $(ORFS_UNC) run RUN_SCRIPT=$(CURDIR)/$(UNC_SOURCE)/eco_uncorrectable_route.tcl RUN_LOG_NAME_STEM=6_0_hold_$$attempt \
	    || exit 1; \
	  $(UNC_ROUTE_ENV) UNC_ROUTE_STEP=route \
	    $(ORFS_UNC) run RUN_SCRIPT=$(CURDIR)/$(UNC_SOURCE)/eco_uncorrectable_route.tcl RUN_LOG_NAME_STEM=6_0_route_$$attempt \
	    && break; \
	  test $$attempt -lt 3 || exit 1; \
	  nets=$$(sed -n 's/^\s*srcs: //p' $(UNC_REPORTS)/6_0_route_drc.rpt | tr ' ' '\n' | sed -n 's/^net://p' | sort -u \
	    | grep -vxF -f $(UNC_RESULTS)/touched.txt | grep -vxF -f $(UNC_RESULTS)/free_nets.txt); \
	  test -n "$$nets" || exit 1; \
	  echo "Freed for attempt $$((attempt + 1)): $$nets"; \
	  echo "$$nets" >> $(UNC_RESULTS)/free_nets.txt; \
	done
	cat $(UNC_RESULTS)/touched.txt $(UNC_RESULTS)/free_nets.txt > $(UNC_RESULTS)/routed_nets.txt
	python3 $(UNC_SOURCE)/splice_routes.py $(UNC_RESULTS)/6_0_unrouted.def $(UNC_RESULTS)/6_0_routed.def \
	  $(UNC_RESULTS)/routed_nets.txt $(UNC_RESULTS)/6_0_final.def
	$(UNC_ROUTE_ENV) UNC_ROUTE_STEP=final \
	  $(ORFS_UNC) run RUN_SCRIPT=$(CURDIR)/$(UNC_SOURCE)/eco_uncorrectable_route.tcl RUN_LOG_NAME_STEM=6_0_final
	test -f $@

$(UNC_RESULTS)/6_final.sdc: $(UNC_LAYOUT_CONSTRAINTS)/cuesta_jta_flow.sdc
	printf 'set ::clock_tree_built 1\nsource %s\n' $< > $@

$(UNC_RESULTS)/6_final.gds: $(UNC_RESULTS)/6_final.odb
	$(ORFS_UNC) do-gds

.PHONY: uncorrectable-eco
uncorrectable-eco: $(UNC_RESULTS)/6_final.gds $(UNC_RESULTS)/6_final.sdc $(UNC_MERGED)

# Own checks on the release 1.4 database
# They run in the release 1.4 copy, as release 1.3's run in its own, on the changed database. Utilization starts
# from release 1.3's floorplan, which the change keeps. The four-state run takes the patched synthesis, as release
# 1.1's does. The spare check is told which spares the change took. The wire check holds every net outside
# the change's touched nets to release 1.3's wiring, so a neighbour freed for the router shows there as moved.
UNC_CHECKS = $(CURDIR)/build/own_checks_uncorrectable
UNC_CHECKS_ENV = OUT=$(UNC_CHECKS) RESULTS=$(UNC_RESULTS) FINAL_RESULTS=$(UNC_RESULTS) \
                 START_DB=$(SPARES_RESULTS)/2_floorplan.odb SKEW_CONSTRAINTS=$(UNC_LAYOUT_CONSTRAINTS) \
                 SPARE_PATTERN='spare_*' SCAN_SPARE_PATTERN='$(SPARES_FLOP_PATTERN)' SPARE_USED=$(UNC_RESULTS)/roles.txt
.PHONY: own-checks-uncorrectable
own-checks-uncorrectable: $(UNC_LAYOUT_CONSTRAINTS)/cuesta_jta_flow.sdc
	cd $(UNC_COPY) && status=0; \
	$(UNC_CHECKS_ENV) NETLIST=$(UNC_RESULTS)/6_final.v BUILD=$(UNC_CHECKS)/switching \
	  SWITCHING_CHECK=$(SWITCHING_CHECK) tests/run_own_checks.sh switching & switching=$$!; \
	$(UNC_CHECKS_ENV) NETLIST=$(UNC_RESULTS)/6_final.v BUILD=$(UNC_CHECKS)/scan_shift \
	  DB=$(UNC_RESULTS)/6_final.odb SRAM_TIMING_BUILD=$(UNC_CHECKS)/sram_timing \
	  tests/run_own_checks.sh clock_skew clock_gates utilization scan_shift sram_timing || status=1; \
	$(UNC_CHECKS_ENV) DB=$(UNC_RESULTS)/6_final.odb ODB=$(UNC_RESULTS)/6_final.odb \
	  tests/run_own_checks.sh spare_cells || status=1; \
	$(UNC_CHECKS_ENV) BEFORE_DEF=$(SPARES_FINAL)/6_final.def AFTER_DEF=$(UNC_RESULTS)/6_final.def \
	  CHANGE_NETS=$(UNC_RESULTS)/touched.txt BASE_DEF=$(SPARES_FINAL)/6_final.def BASE_SUMS=$(CURDIR)/$(BASE_SUMS) \
	  tests/run_own_checks.sh wire_hold release_base || status=1; \
	$(UNC_CHECKS_ENV) SOURCE=netlist NETLIST=$(UNC_SYNTH_RESULTS)/1_2_yosys.v BUILD=$(UNC_CHECKS)/four_state \
	  tests/run_own_checks.sh four_state || status=1; \
	wait $$switching || status=1; \
	exit $$status

# Checksum of the released release 1.3 database
# Written once from the release run's final DEF (BASE_DEF) into the file that tests/release_base reads.
BASE_SUMS = $(UNC_SOURCE)/release_1_3_final_def.sha256
.PHONY: release-base-checksum
release-base-checksum:
	test -f "$(BASE_DEF)"
	{ echo "# SHA-256 of release 1.3's final DEF from $(BASE_RUN), written by make release-base-checksum"; \
	  sha256sum "$(BASE_DEF)" | awk '{ print $$1 "  6_final.def" }'; } > $(BASE_SUMS)
	cat $(BASE_SUMS)

# Picture of the change
# The taken spares (magenta) and the routed wires of the change (cyan) over the dimmed routed layout, in the window
# that holds both clusters.
UNC_IMAGE_WINDOW ?= 60 380 560 1260
.PHONY: image-uncorrectable
image-uncorrectable: $(UNC_RESULTS)/6_final.gds
	CHANGE_DB=$(UNC_RESULTS)/6_final.odb CHANGE_ROLES=$(UNC_RESULTS)/roles.txt CHANGE_NETS=$(UNC_RESULTS)/routed_nets.txt \
	  CHANGE_SPARES=$(UNC_RESULTS)/change_spares.txt CHANGE_WIRES=$(UNC_RESULTS)/change_wires.txt \
	  openroad -exit -no_init -threads 1 $(UNC_SOURCE)/change_boxes.tcl
	IMAGE_GDS=$(UNC_RESULTS)/6_final.gds IMAGE_LYP=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  CHANGE_SPARES=$(UNC_RESULTS)/change_spares.txt CHANGE_WIRES=$(UNC_RESULTS)/change_wires.txt \
	  IMAGE_WINDOW="$(UNC_IMAGE_WINDOW)" IMAGE_PNG=$(UNC_RESULTS)/change_uncorrectable.png \
	  QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) $(UNC_SOURCE)/change_image.py

# Hand-off views and pin table of release 1.4
# Written as release 1.3's are (views-spares), from the changed database with its layout constraints.
UNC_VIEWS = $(UNC_WORK)/views
UNC_VIEWS_MAKE = $(MAKE) --no-print-directory -o $(UNC_RESULTS)/6_final.odb -o $(UNC_RESULTS)/6_final.gds \
                 WORK_HOME=$(UNC_WORK) FLOW_VARIANT=uncorrectable ECO_RESULTS=$(UNC_RESULTS) VIEWS=$(UNC_VIEWS) \
                 VIEW_CONSTRAINTS=$(UNC_LAYOUT_CONSTRAINTS) VIEWS_RUN=$(or $(UNC_VIEWS_RUN),uncorrectable) \
                 VIEW_PT_OUT_STAGE='u_pass_through.east_stage*'
.PHONY: views-uncorrectable pin-table-uncorrectable
views-uncorrectable: | $(UNC_LAYOUT_CONSTRAINTS)/cuesta_jta_flow.sdc
	$(UNC_VIEWS_MAKE) views
pin-table-uncorrectable: | $(UNC_LAYOUT_CONSTRAINTS)/cuesta_jta_flow.sdc
	$(UNC_VIEWS_MAKE) pin-table

# Worst paths of the change
# The worst setup path at the slow corner and the worst hold path at the fast corner into each endpoint of the
# change, with the new sinks' clock arrivals, in each mode, from sign-off's own extraction of the changed
# database. Each mode and corner gets a session of its own.
UNC_PATHS = $(UNC_WORK)/change_paths
UNC_SIGNOFF = build/signoff/cuesta_jta_uncorrectable
.PHONY: change-paths-uncorrectable
change-paths-uncorrectable:
	mkdir -p $(UNC_PATHS)
	status=0; \
	for mode in mode_a mode_b shift; do \
	  for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	    log=$(UNC_PATHS)/$${mode}_$${corner%%:*}.log; \
	    PATHS_DB=$(UNC_RESULTS)/6_final.odb PATHS_SDC=$(UNC_LAYOUT_CONSTRAINTS)/cuesta_jta_$$mode.sdc \
	      PATHS_SPEF=$(UNC_SIGNOFF)/parasitics/$${corner#*:}.spef PATHS_CORNER=$${corner%%:*} PATHS_MODE=$$mode \
	      PATHS_ROLES=$(UNC_RESULTS)/roles.txt \
	      timeout 1200 openroad -exit -no_init -threads 1 $(UNC_SOURCE)/report_change_paths.tcl > $$log 2>&1 || status=1; \
	    grep "^Change paths" $$log || { echo "FAIL no change paths in $$log"; status=1; }; \
	  done; \
	done; \
	exit $$status
