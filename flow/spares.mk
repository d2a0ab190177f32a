# CUESTA-JTA release 1.3: release 1.2's function with spare cells, laid out again from synthesis

SPARES_WORK = $(CURDIR)/build/spares
SPARES_VARIANT = spares
SPARES_RESULTS = $(SPARES_WORK)/results/ihp-sg13g2/cuesta_jta/$(SPARES_VARIANT)
SPARES_FINAL = $(SPARES_WORK)/results/ihp-sg13g2/cuesta_jta/eco

# Spare cells
# The layout is release 1.2's flow in a work folder of its own, with one hook more: after global placement and the
# scan stitch, spare_cells.tcl adds the clusters below (spare_cells_gated.tcl). Release 1.2 keeps its own hook, so
# its build is unchanged. The kit and the cluster count are derived in the specification's section on spare cells.
# Each cluster holds one kit. Its inputs are tied low by its own tie cells, eight loads to a tie cell at most, which
# is the library's fanout limit.
export SPARE_KIT = sg13g2_nand2_1 6 sg13g2_nor2_1 6 sg13g2_inv_1 4 sg13g2_a21oi_1 3 sg13g2_a22oi_1 1 \
                   sg13g2_o21ai_1 3 sg13g2_xor2_1 2 sg13g2_xnor2_1 2 sg13g2_mux2_1 3 sg13g2_buf_2 2 sg13g2_buf_8 2 \
                   sg13g2_dlygate4sd3_1 3 sg13g2_sdfrbp_1 4 sg13g2_tiehi 1
export SPARE_TIE_CELL = sg13g2_tielo
export SPARE_TIE_FANOUT = 8
export SPARE_GAP_SITES = 2
export SPARE_EDGE_MARGIN = 70
# Clusters follow the logic they serve: each group's clusters sit at the k-means centres of its named cells. Each
# channel between SRAM rows gets two clusters for its two banks.
export SPARE_CLUSTERS = engine 1 {^u_bins\.(?!g_bank)} ahb 1 {^u_ahb\.} \
                        solver 3 {^u_decoder\.u_key_solver\.} chien 1 {^u_decoder\.u_chien_search\.} \
                        syndrome 1 {^u_decoder\.u_syndrome\.} burst 1 {^u_decoder\.u_burst_tracker\.} \
                        fifo 1 {^u_fifo\.} pass_through 2 {^u_pass_through\.} \
                        upper_left 2 {^u_bins\.g_bank\[[01]\]\.} upper_right 2 {^u_bins\.g_bank\[[45]\]\.} \
                        lower_left 2 {^u_bins\.g_bank\[[23]\]\.} lower_right 2 {^u_bins\.g_bank\[[67]\]\.}

# Clock and hold margin
# A later metal-only change can neither rebuild the tree nor add cells, so release 1.3 aims at 0.55 ns of skew,
# 2.65 ns of insertion delay and 50 ps of hold at the fast corner, against release 1.2's 0.582 ns, 2.669 ns and
# 48 ps (r45). On r45's tree the latest sinks hung below one level 5 net whose loads lay two SRAM rows above its
# driver, routed round the end of the rows (1,764 um), and mode B paid 0.18 ns more than mode A before the mux
# because the ref_clk port also drove 1,001 um to its own tree's root. So the row plan covers every level below the
# root's nets (CLOCK_PLAN_LEVELS), the root buffer sits beside the core clock mux and ref_clk's tree gets a feed
# buffer beside the port (post_cts_spares.tcl), the ECO clock round gives the earliest leaves a stage more
# (eco_clock_spares.tcl), and a hold round after the repair round mends hold to 0.08 ns on the routed extraction
# (eco_hold.tcl).
SPARES_MAKE = $(GATED_MAKE) WORK_HOME=$(SPARES_WORK) FLOW_VARIANT=$(SPARES_VARIANT) \
              POST_GLOBAL_PLACE_TCL=$(SCRIPTS)/spare_cells_gated.tcl POST_CTS_TCL=$(SCRIPTS)/post_cts_spares.tcl \
              CLOCK_PLAN_LEVELS=7 ECO_CLOCK_SCRIPT=$(SCRIPTS)/eco_clock_spares.tcl ECO_HOLD_ROUND=1 ECO_HOLD_MARGIN=0.08

.PHONY: spares-synth spares-floorplan spares-place spares-cts spares-route spares-final spares-gds spares-eco \
        spares-timing

# Run a stage of the spares layout
# As for release 1.2, GATED_MAKE_FLAGS="-o <input database>" holds a stage's input.
spares-synth spares-floorplan spares-place spares-cts spares-route spares-final spares-gds spares-eco spares-timing: \
  | $(GATED_SDC)
	$(SPARES_MAKE) $(GATED_MAKE_FLAGS) $(patsubst spares-%,%,$@)

# Spares on a placed database
# CI adds the clusters to release 1.0's global placement, which has the same units, and runs the spare check and its
# bad inputs on the result.
SPARES_CHECK_DB ?= $(RESULTS)/3_3_place_gp.odb
SPARES_CHECK_OUT ?= build/spares_check
.PHONY: spares-placed-check
spares-placed-check:
	mkdir -p $(SPARES_CHECK_OUT)
	SPARE_INPUT_DB=$(SPARES_CHECK_DB) SPARE_OUTPUT_DB=$(SPARES_CHECK_OUT)/placed_spares.odb \
	  openroad -exit -no_init -threads 1 $(SCRIPTS)/spare_cells_placed.tcl > $(SPARES_CHECK_OUT)/insert.log 2>&1 || \
	  { tail -n 20 $(SPARES_CHECK_OUT)/insert.log; exit 1; }
	grep "^Spare cells: [0-9]" $(SPARES_CHECK_OUT)/insert.log
	DB=$(SPARES_CHECK_OUT)/placed_spares.odb OUT=$(SPARES_CHECK_OUT)/check tests/spare_cells/run.sh
	DB=$(SPARES_CHECK_OUT)/placed_spares.odb OUT=$(SPARES_CHECK_OUT)/bad tests/spare_cells/run_bad_input.sh

# Hand-off views and pin table of release 1.3
# Written as release 1.2's are (views-gated), from the spares ECO's database with release 1.2's constraints.
SPARES_VIEWS = $(SPARES_WORK)/views
SPARES_VIEWS_MAKE = $(MAKE) --no-print-directory -o $(SPARES_FINAL)/6_final.odb -o $(SPARES_FINAL)/6_final.gds \
                    WORK_HOME=$(SPARES_WORK) FLOW_VARIANT=eco ECO_RESULTS=$(SPARES_FINAL) VIEWS=$(SPARES_VIEWS) \
                    VIEW_CONSTRAINTS=$(GATED_CONSTRAINTS) VIEWS_RUN=$(or $(SPARES_VIEWS_RUN),spares) \
                    VIEW_PT_OUT_STAGE='u_pass_through.east_stage*'
.PHONY: views-spares pin-table-spares image-clock-spares
views-spares: | $(GATED_SDC)
	$(SPARES_VIEWS_MAKE) views
pin-table-spares: | $(GATED_SDC)
	$(SPARES_VIEWS_MAKE) pin-table

# Clock tree picture of release 1.3
image-clock-spares:
	$(MAKE) --no-print-directory image-clock-gated GATED_TREE_DB=$(SPARES_FINAL)/6_final.odb \
	  GATED_TREE_PNG=$(SPARES_FINAL)/clock_tree_spares.png

# Routed layout picture with the spare cells marked
image-spares: $(SPARES_FINAL)/6_final.gds
	SPARE_BOXES_DB=$(SPARES_FINAL)/6_final.odb SPARE_BOXES=$(SPARES_FINAL)/spare_boxes.txt \
	  openroad -exit -no_init $(SCRIPTS)/spare_cells_boxes.tcl
	IMAGE_GDS=$(SPARES_FINAL)/6_final.gds IMAGE_LYP=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  IMAGE_MARKS=$(SPARES_FINAL)/spare_boxes.txt IMAGE_PNG=$(SPARES_FINAL)/layout_routed_spares.png \
	  QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) $(SCRIPTS)/layout_image.py
.PHONY: image-spares

# Gating paths of release 1.3
gating-paths-spares:
	$(MAKE) --no-print-directory gating-paths GATING_DB=$(SPARES_FINAL)/6_final.odb \
	  GATING_SPEF=$(SPARES_FINAL)/6_final.spef GATING_OUT=$(SPARES_WORK)/gating_paths
.PHONY: gating-paths-spares
