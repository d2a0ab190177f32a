# CUESTA-JTA flow configuration

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME = cuesta_jta
export DESIGN_NICKNAME = cuesta_jta
export PLATFORM = ihp-sg13g2

# Sources
ifneq ($(wildcard $(PROJECT_DIR)/design.json),)
  DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json)
  export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
else
  export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
endif
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE ?= $(FLOW_DIR)/constraints/cuesta_jta_flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# SRAM views
SRAM_NAME = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)

# Corners
# The SRAM has no view at -40 C, so its -55 C view stands in at the fast corner.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib

# Synthesis
# ABC's speed script: on the same RTL the area script built the bank increment as a ten-level NAND4/NOR3 ripple
# (4.61 ns at the slow corner before wires, 2.29 ns with the speed script), for 38,780 cells against 34,173 and
# 0.3% less area.
export ABC_AREA = 0
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 7273
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/scripts/synth_keep_banks.tcl

# Floorplan
# Outline, frozen with the RTL (specification, Floorplan): 344 rows of 3.78 um and 4,368 sites of 0.48 um give a core
# of 2,096.64 x 1,300.32 um (2,726,303 um2) for r15's 1,418,759 um2 of cells and macros at the start, 52.04%;
# with a 10.08 um margin west and east and 11.34 um north and south the die is 2,116.80 x 1,323.00 um, 1.6:1.
# core_area.tcl checks the synthesized netlist against it before the floorplan.
export DIE_AREA = 0 0 2116.80 1323.00
export CORE_AREA = 10.08 11.34 2106.72 1311.66
export FLOORPLAN_UTILIZATION = 0.52
export FLOORPLAN_UTILIZATION_TOLERANCE = 0.005
export FLOORPLAN_ASPECT = 1.6
export SRAM_COLUMN_GAP = 40
# Each bank channel holds the pipelines of the four SRAMs that face it. At 90 um r06 packed them to 0.71-0.82 and
# global routing overflowed at the channels' west and east mouths, so the channels are 110 um.
export SRAM_BANK_CHANNEL = 110
export SRAM_ROW_GAP = 10
export SRAM_HALO = 20 10
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/pin_placement.tcl
export MAKE_TRACKS = $(FLOW_DIR)/scripts/make_tracks.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_placement.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scripts/post_macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
export TIE_SEPARATION = 5

# Placement
# Estimates from here on take the scaled wire capacitance of set_rc.tcl.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/set_rc.tcl
export PLACE_DENSITY = 0.62
# r11's slow-corner misses outside the banks (FIFO read pointer, bin read select, solver) ran through 0.3 pF
# wires on single-strength drivers, so placement weighs timing.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/global_connect.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/scripts/global_connect.tcl
export SCAN_CHAINS = 8
export SCAN_FLOP = sg13g2_sdfrbp_1
export SCAN_LOCKUP = sg13g2_dllrq_1

# Clock tree
# The tree builder's latency balancing pads each source net up to the core tree behind the mux, which put 22
# delay buffers ahead of the core clock mux. -no_insertion_delay turns it off. Long buffer spacing keeps the core
# tree to six levels, for the 2.7 ns insertion limit. On r15's placement, leaf clusters of 60 um rather than 100 um
# took the register skew from 0.53 to 0.48 ns on estimates; buffers every 150 or 100 um added 0.3 to 0.6 ns.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 300 \
                  -sink_clustering_size 8 -sink_clustering_max_diameter 60 -no_insertion_delay
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SKIP_REPORT_METRICS = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
# The scaled wire capacitance of set_rc.tcl slows short hold paths in the estimate too, so hold is repaired to
# 0.1 ns. r09 at 0.05 ns kept 0.015 ns at sign-off.
export HOLD_SLACK_MARGIN = 0.1

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(FLOW_DIR)/scripts/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/pre_global_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
