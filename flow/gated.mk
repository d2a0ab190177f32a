# CUESTA-JTA release 1.2: release 1.1's function with clock gates, laid out again from synthesis

GATED_WORK = $(CURDIR)/build/gated
GATED_VARIANT ?= gated
GATED_RESULTS = $(GATED_WORK)/results/ihp-sg13g2/cuesta_jta/$(GATED_VARIANT)
GATED_FINAL = $(GATED_WORK)/results/ihp-sg13g2/cuesta_jta/eco
GATED_LOGS = $(GATED_WORK)/logs/ihp-sg13g2/cuesta_jta/$(GATED_VARIANT)

# Flow settings of the gated layout
# The stages are release 1.0's rules and scripts, run on the patched copy as flow variant gated in a work folder of
# its own. Synthesis gates the clocks (synth_clock_gates.tcl), and the floorplan joins the gates' test enables to
# scan_en.
export CLOCK_GATE_MIN_BITS = 8
# The banks' write value registers load in every cycle of an update, and their enable would hang a 32-input test
# on the forwarding loop, so the banks are not gated.
export CLOCK_GATE_SKIP_MODULES = cuesta_bin_bank*
# The closure ECO is release 1.0's repair round on the routed database (make gated-eco, in variant eco of the work
# folder). Release 1.0's clock round is left out, since it takes the gate copies on the leaf-driving nets for
# registers hung on branch nets and moves them a level down (run r39). Its place goes to a round that moves a tree
# buffer lying off the way from its driver to its loads, above the tree's latest sinks only (eco_clock_late.tcl):
# on trial x3 the builder left one 344 um above its driver and both of its loads, and the sinks below it came 9 ps
# over the insertion delay limit from ref_clk (run r44).
# Tree: the core_clk gates are copied to the leaves after the tree is built (clock_gate_tree.tcl). A copy driving
# six registers comes about as late as a leaf buffer driving eight (run r38). Leaf buffers are sg13g2_buf_4,
# which holds eight registers within 60 um and loads its parent a fifth as much as the stock sg13g2_buf_16.
# fe_clk's gates stay whole and hang two levels higher in its tree (clock_gates_raise in clock_gate_tree.tcl).
# Copied to the leaves as core_clk's are, their 409 copies kept the levels above them running in every cycle, and
# the release run r43 missed both power goals (71.25 and 22.26 mW); whole, they met them on trial x3 (67.23 and
# 18.95 mW).
export CLOCK_GATE_LEAF_CLOCKS = core_clk
export CLOCK_GATE_RAISE = fe_clk_tree 2
export CLOCK_GATE_CLUSTER_SIZE = 4
export CLOCK_GATE_CLUSTER_DIAMETER = 60
export CLOCK_LEAF_BUFFER = sg13g2_buf_8
# Before the gates go to the leaves, the lowest three levels of the gated trees are planned round the SRAM rows
# (clock_tree_plan.tcl): a load across a row from its driver moves to a driver on its side within 150 um, or gets a
# copy of its driver.
export CLOCK_PLAN_LEVELS = 3
export CLOCK_PLAN_REGROUP = 0
export CLOCK_SOURCE_TRUNKS = 1
# Global routing keeps more of Metal3's and Metal5's tracks (derates 0.25 and 0.05 for release 1.0's 0.35 and 0.15):
# without that, the gated layouts overflowed at the bank channels' mouths (r40; r42's pA, x1 and x2, 43 to 48
# overflows), and with it x2 routed globally without overflow (pre_global_route_gated.tcl).
export GATED_GRT_HORIZONTAL = 0.25 0.05
export CLOCK_PLAN_DISTANCE = 150
GATED_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 300 -sink_clustering_size 8 \
                 -sink_clustering_max_diameter 60 -no_insertion_delay -sink_clustering_buffer $(CLOCK_LEAF_BUFFER) \
                 -sink_clustering_levels 2
export CLOCK_GATE_FREE = cuesta_clock_reset*/w:* cuesta_core_clock_mux*/w:* cuesta_clock_test_mux*/w:* cuesta_sync*/w:* \
                         cuesta_reset_sync*/w:* cuesta_pass_through*/w:* cuesta_rate_fifo*/w:input_* %u %u %u %u %u %u
# The gates remove 38,800 um2 of enable multiplexers and their logic, so the gated netlist fills 50.7% of release
# 1.1's core (run r37). The outline stays, so the flow goes on with a tolerance of 1.5 points; the own utilization
# check keeps the specification's half point.
# Every stage runs on four threads, so that the layout repeats exactly from one build to the next (the placer and
# the detailed router give results that depend on the thread count).
GATED_CORES = 4
GATED_MAKE = $(MAKE) --no-print-directory WORK_HOME=$(GATED_WORK) FLOW_VARIANT=$(GATED_VARIANT) SDC_FILE=$(GATED_SDC) \
             NUM_CORES=$(GATED_CORES) \
             FLOORPLAN_UTILIZATION_TOLERANCE=0.015 \
             VERILOG_FILES="$(addprefix $(CURDIR)/,$(SAT_FILES))" \
             SYNTH_CANONICALIZE_TCL=$(SCRIPTS)/synth_clock_gates.tcl \
             POST_FLOORPLAN_TCL=$(SCRIPTS)/clock_gate_scan.tcl POST_GLOBAL_PLACE_TCL=$(SCRIPTS)/scan_stitch_gated.tcl \
             PRE_CTS_TCL=$(SCRIPTS)/pre_cts_gated.tcl PRE_GLOBAL_ROUTE_TCL=$(SCRIPTS)/pre_global_route_gated.tcl POST_CTS_TCL=$(SCRIPTS)/post_cts_gated.tcl \
             CTS_ARGS="$(GATED_CTS_ARGS)" ECO_CLOCK_SCRIPT=$(SCRIPTS)/eco_clock_late.tcl

.PHONY: gated-synth gated-floorplan gated-place gated-cts gated-route gated-final gated-gds gated-eco gated-timing

# Constraints of the gated layout
# They are release 1.1's, except for the FIFO's read register. The gating step maps the FIFO's words before the flow
# flattens the design, so synthesis names that register after the ports that it drives (beat_data, beat_phase,
# beat_first, beat_code) rather than beat_word.
GATED_CONSTRAINTS = $(CURDIR)/build/gated_constraints
GATED_SDC = $(GATED_CONSTRAINTS)/cuesta_jta_flow.sdc
$(GATED_SDC): $(SAT_COPY)/design.json
	rm -rf $(GATED_CONSTRAINTS)
	mkdir -p $(GATED_CONSTRAINTS)
	for file in $(SAT_COPY)/flow/constraints/*.sdc; do \
	  sed 's/u_fifo\.beat_word\*/u_fifo.beat_data* u_fifo.beat_phase* u_fifo.beat_first* u_fifo.beat_code*/' \
	    $$file > $(GATED_CONSTRAINTS)/$$(basename $$file) || exit 1; \
	done
	test $$(grep -c 'u_fifo.beat_phase' $(GATED_CONSTRAINTS)/*.sdc | awk -F: '{ total += $$2 } END { print total }') -eq 2

# Run a stage of the gated layout
# The rules go by dates, and the patched copy is made again whenever a test or a script changes. To run one stage
# on an existing work folder, hold its input with GATED_MAKE_FLAGS="-o <input database>".
gated-synth gated-floorplan gated-place gated-cts gated-route gated-final gated-gds gated-eco gated-timing: | $(GATED_SDC)
	$(GATED_MAKE) $(GATED_MAKE_FLAGS) $(patsubst gated-%,%,$@)

# Own checks on the release 1.2 database
# They run in the patched copy, as release 1.1's do, each simulation in a build folder of its own. The copy is made
# again when a test changes.
$(SAT_COPY)/design.json: $(wildcard tests/*/*)
GATED_CHECKS = $(CURDIR)/build/own_checks_gated
GATED_CHECKS_ENV = OUT=$(GATED_CHECKS) RESULTS=$(GATED_FINAL) FINAL_RESULTS=$(GATED_FINAL) \
                   START_DB=$(GATED_RESULTS)/2_floorplan.odb SKEW_CONSTRAINTS=$(GATED_CONSTRAINTS)
.PHONY: own-checks-gated
own-checks-gated: $(GATED_SDC)
	cd $(SAT_COPY) && status=0; \
	$(GATED_CHECKS_ENV) NETLIST=$(GATED_FINAL)/6_final.v BUILD=$(GATED_CHECKS)/switching \
	  tests/run_own_checks.sh switching & switching=$$!; \
	$(GATED_CHECKS_ENV) NETLIST=$(GATED_FINAL)/6_final.v BUILD=$(GATED_CHECKS)/scan_shift \
	  DB=$(GATED_FINAL)/6_final.odb SRAM_TIMING_BUILD=$(GATED_CHECKS)/sram_timing \
	  tests/run_own_checks.sh clock_skew clock_gates utilization scan_shift sram_timing || status=1; \
	$(GATED_CHECKS_ENV) SOURCE=netlist NETLIST=$(GATED_RESULTS)/1_2_yosys.v BUILD=$(GATED_CHECKS)/four_state \
	  tests/run_own_checks.sh four_state || status=1; \
	wait $$switching || status=1; \
	exit $$status

# Clock tree picture with the gates
# The core_clk tree as image-clock draws it, with each clock gate (purple) and its connection to the net that clocks it.
GATED_TREE_DB ?= $(GATED_FINAL)/6_final.odb
GATED_TREE_PNG ?= $(GATED_RESULTS)/clock_tree_gated.png
image-clock-gated:
	TREE_DB=$(GATED_TREE_DB) TREE_TXT=$(GATED_TREE_PNG:.png=.txt) openroad -exit -no_init $(SCRIPTS)/clock_tree_dump.tcl
	TREE_DB=$(GATED_TREE_DB) TREE_TXT=$(GATED_TREE_PNG:.png=.txt) openroad -exit -no_init $(SCRIPTS)/clock_gate_dump.tcl
	TREE_TXT=$(GATED_TREE_PNG:.png=.txt) TREE_PNG=$(GATED_TREE_PNG) QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) \
	  $(SCRIPTS)/clock_tree_image.py
.PHONY: image-clock-gated

# Gating paths
# The worst setup path into a clock gate's enable at the slow corner and the worst hold path at the fast corner, in
# each mode, from a routed database with the flow's extraction. Each mode and corner gets a session of its own,
# since a second corner in the session would mix the clock latencies.
GATING_DB ?= $(GATED_FINAL)/6_final.odb
GATING_SPEF ?= $(GATED_FINAL)/6_final.spef
GATING_OUT ?= $(GATED_WORK)/gating_paths
gating-paths: | $(GATED_SDC)
	mkdir -p $(GATING_OUT)
	status=0; \
	for mode in mode_a mode_b shift; do \
	  for check in slow:max fast:min; do \
	    log=$(GATING_OUT)/$${mode}_$${check%:*}.log; \
	    echo "Gating paths: $$mode, $${check%:*} corner"; \
	    GATING_DB=$(GATING_DB) GATING_SPEF=$(GATING_SPEF) GATING_SDC=$(GATED_CONSTRAINTS)/cuesta_jta_$$mode.sdc \
	      GATING_CORNER=$${check%:*} GATING_DELAY=$${check#*:} \
	      timeout 1200 openroad -exit -no_init -threads 1 $(SCRIPTS)/report_gating.tcl > $$log 2>&1 || status=1; \
	    grep -q "slack" $$log || { echo "FAIL no gating path in $$log"; status=1; }; \
	    grep -m1 "slack" $$log; \
	  done; \
	done; \
	exit $$status
.PHONY: gating-paths

# Hand-off views and pin table of release 1.2
# The release 1.0 rules write them from the gated ECO's database with release 1.2's constraints, as release 1.1's
# are written (views-saturation). The database is taken as it stands (-o). The gating step names the
# pass-through's output registers east_stage (release 1.1: pt_out), which views_timing.tcl takes as a parameter.
GATED_VIEWS = $(GATED_WORK)/views
GATED_VIEWS_MAKE = $(MAKE) --no-print-directory -o $(GATED_FINAL)/6_final.odb -o $(GATED_FINAL)/6_final.gds \
                   WORK_HOME=$(GATED_WORK) FLOW_VARIANT=eco ECO_RESULTS=$(GATED_FINAL) VIEWS=$(GATED_VIEWS) \
                   VIEW_CONSTRAINTS=$(GATED_CONSTRAINTS) VIEWS_RUN=$(or $(GATED_VIEWS_RUN),gated) \
                   VIEW_PT_OUT_STAGE='u_pass_through.east_stage*'
.PHONY: views-gated pin-table-gated
views-gated: | $(GATED_SDC)
	$(GATED_VIEWS_MAKE) views
pin-table-gated: | $(GATED_SDC)
	$(GATED_VIEWS_MAKE) pin-table
