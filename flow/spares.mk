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

SPARES_MAKE = $(GATED_MAKE) WORK_HOME=$(SPARES_WORK) FLOW_VARIANT=$(SPARES_VARIANT) \
              POST_GLOBAL_PLACE_TCL=$(SCRIPTS)/spare_cells_gated.tcl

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
