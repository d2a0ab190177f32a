# CUESTA-JTA release 1.1: STATUS.SATURATED as a functional ECO on the release 1.0 database

SAT_SOURCE = eco/saturation
SAT_COPY = build/eco_saturation
SAT_PATCHES = $(sort $(wildcard $(SAT_SOURCE)/*.patch))
SAT_SDC = $(abspath $(SAT_COPY))/flow/constraints/cuesta_jta_flow.sdc
SAT_SYNTH_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/cuesta_jta/saturation_synth
SAT_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/cuesta_jta/saturation
SAT_LOGS = $(WORK_HOME)/logs/ihp-sg13g2/cuesta_jta/saturation
SAT_OBJECTS = $(WORK_HOME)/objects/ihp-sg13g2/cuesta_jta/saturation
ORFS_SAT = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
           WORK_HOME=$(WORK_HOME) FLOW_VARIANT=saturation NUM_CORES=$(NUM_CORES) SDC_FILE=$(SAT_SDC)
SAT_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
              $(SAT_COPY)/design_from_root.json)

.PHONY: eco-saturation-copy eco-saturation-synth eco-saturation own-checks-saturation image-saturation views-saturation

# Patched copy
# The release 1.0 sources stay as they are. The copy holds the design, testbench, tests and flow scripts with the
# ECO's patches applied, laid out as the project is, so that the benches and own checks run in it unchanged.
# Sign-off reads the copy's design description with its paths from the project's root.
$(SAT_COPY)/design.json: design.json $(SAT_PATCHES) $(SAT_SOURCE)/copy_design.py \
                         $(wildcard rtl/*.sv tb/*.sv tb/*.sh tb/unit/* flow/constraints/*.sdc flow/scripts/*)
	rm -rf $(SAT_COPY)
	mkdir -p $(SAT_COPY)/flow
	cp -r rtl tb tests design.json $(SAT_COPY)/
	cp -r flow/constraints flow/scripts $(SAT_COPY)/flow/
	for patch in $(SAT_PATCHES); do \
	  patch -d $(SAT_COPY) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	python3 $(SAT_SOURCE)/copy_design.py $@ $(SAT_COPY) > $(SAT_COPY)/design_from_root.json

eco-saturation-copy: $(SAT_COPY)/design.json

# Synthesis of the patched RTL
# The release 1.0 synthesis runs on the copy in a flow variant of its own. Its netlist is what the ECO database is
# proved against, and it names the new registers.
# It waits for the copy but is rebuilt only when the RTL or constraints change, not the testbench.
$(SAT_SYNTH_RESULTS)/1_2_yosys.v: $(SAT_SOURCE)/rtl.patch $(SAT_SOURCE)/constraints.patch $(RTL) \
                                  $(wildcard flow/constraints/*.sdc) | $(SAT_COPY)/design.json
	$(MAKE) --no-print-directory $(SAT_SYNTH_RESULTS)/1_synth.odb FLOW_VARIANT=saturation_synth SDC_FILE=$(SAT_SDC) \
	  VERILOG_FILES="$(addprefix $(CURDIR)/,$(SAT_FILES))"

# Netlist that the ECO database is proved against
# The patched synthesis restructures logic that the patch does not touch (ABC maps the flat top as a whole), and
# sign-off's equivalence check then leaves three Chien search flags undecided against the release logic. The
# merged netlist is the release synthesis with the patched synthesis's added registers and the registers of
# changed_registers.txt, each with its fan-in cone copied from the patched synthesis.
$(SAT_SYNTH_RESULTS)/1_2_yosys_merged.v: $(RESULTS)/1_synth.odb $(SAT_SYNTH_RESULTS)/1_2_yosys.v \
                                         $(SAT_SOURCE)/merge_netlist.py $(SAT_SOURCE)/changed_registers.txt
	python3 $(SAT_SOURCE)/merge_netlist.py $(RESULTS)/1_2_yosys.v $(SAT_SYNTH_RESULTS)/1_2_yosys.v \
	  $(SAT_SOURCE)/changed_registers.txt $@

eco-saturation-synth: $(SAT_SYNTH_RESULTS)/1_2_yosys_merged.v

# Parasitics
# The edit round reads the closure ECO's own extraction of the release database, whose slack matched sign-off's,
# in a copy for each corner with sign-off's capacitance scale.
SAT_START_SPEF = slow $(SAT_RESULTS)/eco_start_slow.spef fast $(SAT_RESULTS)/eco_start_fast.spef

# Detailed routing of a round
# As in the closure ECO, nets of pins that the router found no access to (DRT-1231) are routed again from their
# guides, up to three attempts, and so are nets whose wires it could not read (DRT-1010). Arguments: input, output,
# stem, parasitics.
define sat_route_round
	rm -f $(SAT_RESULTS)/$(2) $(SAT_RESULTS)/$(3)_reroute_pins.txt $(SAT_RESULTS)/$(3)_reroute_nets.txt
	for attempt in 1 2 3; do \
	  ECO_PARASITICS="$(4)" ECO_REROUTE_PINS=$(SAT_RESULTS)/$(3)_reroute_pins.txt \
	  ECO_REROUTE_NETS=$(SAT_RESULTS)/$(3)_reroute_nets.txt SAT_FLOW_SCRIPTS=$(SCRIPTS) \
	  ECO_ROUTE_INPUT=$(1) ECO_ROUTE_OUTPUT=$(2) ECO_ROUTE_STEM=$(3) \
	    $(ORFS_SAT) run RUN_SCRIPT=$(CURDIR)/$(SAT_SOURCE)/eco_saturation_route.tcl RUN_LOG_NAME_STEM=$(3)_$$attempt; \
	  test -f $(SAT_RESULTS)/$(2) && break; \
	  log=$(SAT_LOGS)/$(3)_$$attempt.log; \
	  pins=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \([^ ]*\) .*/\1/p' $$log); \
	  nets=$$(sed -n 's/.*\[ERROR DRT-1010\].* net \([^ ]*\).*/\1/p' $$log); \
	  test -n "$$pins$$nets" || exit 1; \
	  test -z "$$pins" || echo "$$pins" >> $(SAT_RESULTS)/$(3)_reroute_pins.txt; \
	  test -z "$$nets" || echo "$$nets" >> $(SAT_RESULTS)/$(3)_reroute_nets.txt; \
	done
	test -f $(SAT_RESULTS)/$(2)
endef

# Edit round
# The released database is copied, never changed. The new cells are added, placed without moving a release cell,
# repaired for hold and routed globally.
$(SAT_RESULTS)/6_0_saturation_global.odb: $(ECO_RESULTS)/6_final.odb $(SAT_SYNTH_RESULTS)/1_2_yosys_merged.v \
                                          $(SAT_SOURCE)/eco_saturation.tcl $(SAT_SOURCE)/eco_saturation_route.tcl \
                                          $(SCRIPTS)/eco_common.tcl
	@mkdir -p $(SAT_RESULTS) $(SAT_LOGS)
	cp $(ECO_RESULTS)/6_final.odb $(SAT_RESULTS)/eco_start.odb
	printf 'set ::clock_tree_built 1\nsource %s\n' $(SAT_SDC) > $(SAT_RESULTS)/eco_start.sdc
	cp $(ECO_OBJECTS)/6_0_eco_route_slow.spef $(SAT_RESULTS)/eco_start_slow.spef
	cp $(ECO_OBJECTS)/6_0_eco_route_fast.spef $(SAT_RESULTS)/eco_start_fast.spef
	rm -f $@
	SAT_FLOW_SCRIPTS=$(SCRIPTS) ECO_PARASITICS="$(SAT_START_SPEF)" \
	  $(ORFS_SAT) run RUN_SCRIPT=$(CURDIR)/$(SAT_SOURCE)/eco_saturation.tcl RUN_LOG_NAME_STEM=6_0_saturation
	test -f $@

$(SAT_RESULTS)/6_0_saturation_route.odb: $(SAT_RESULTS)/6_0_saturation_global.odb
	$(call sat_route_round,6_0_saturation_global.odb,6_0_saturation_route.odb,6_0_saturation_route,$(SAT_START_SPEF))

# Repair round
# Hold and electrical repair of the change's own paths, from the edit round's extraction.
SAT_ROUTE_SPEF = slow $(SAT_OBJECTS)/6_0_saturation_route_slow.spef fast $(SAT_OBJECTS)/6_0_saturation_route_fast.spef
$(SAT_RESULTS)/6_0_saturation_repair.odb: $(SAT_RESULTS)/6_0_saturation_route.odb $(SAT_SOURCE)/eco_saturation_repair.tcl
	rm -f $@
	SAT_FLOW_SCRIPTS=$(SCRIPTS) ECO_PARASITICS="$(SAT_ROUTE_SPEF)" \
	  $(ORFS_SAT) run RUN_SCRIPT=$(CURDIR)/$(SAT_SOURCE)/eco_saturation_repair.tcl RUN_LOG_NAME_STEM=6_0_saturation_repair
	test -f $@

$(SAT_RESULTS)/6_1_fill.odb: $(SAT_RESULTS)/6_0_saturation_repair.odb
	$(call sat_route_round,6_0_saturation_repair.odb,6_1_fill.odb,6_0_saturation_repair_route,$(SAT_ROUTE_SPEF))
	cp $(SAT_RESULTS)/eco_start.sdc $(SAT_RESULTS)/6_1_fill.sdc
	cp $(SAT_RESULTS)/eco_start.sdc $(SAT_RESULTS)/5_route.sdc

# Final report and GDS
$(SAT_RESULTS)/6_final.odb: $(SAT_RESULTS)/6_1_fill.odb
	$(ORFS_SAT) do-6_final.sdc do-6_report
	cp $(SAT_RESULTS)/eco_start.sdc $(SAT_RESULTS)/6_final.sdc

$(SAT_RESULTS)/6_final.gds: $(SAT_RESULTS)/6_final.odb
	$(ORFS_SAT) do-gds

eco-saturation: $(SAT_RESULTS)/6_final.gds

# Own checks on the release 1.1 database
# They run in the patched copy, so that the RTL-level checks read the patched design, and are pointed at the
# ECO's database and netlists. Utilization starts from the release floorplan, which the ECO keeps. The four-state
# run takes the patched synthesis, the others the ECO's final netlist. The switching simulation, the longest,
# runs beside the rest.
SAT_CHECKS_ENV = OUT=$(CURDIR)/build/own_checks_saturation RESULTS=$(SAT_RESULTS) FINAL_RESULTS=$(SAT_RESULTS) \
                 START_DB=$(RESULTS)/2_floorplan.odb
own-checks-saturation: $(SAT_COPY)/design.json
	cd $(SAT_COPY) && status=0; \
	$(SAT_CHECKS_ENV) NETLIST=$(SAT_RESULTS)/6_final.v tests/run_own_checks.sh switching & switching=$$!; \
	$(SAT_CHECKS_ENV) NETLIST=$(SAT_RESULTS)/6_final.v \
	  tests/run_own_checks.sh clock_skew utilization scan_shift sram_timing || status=1; \
	$(SAT_CHECKS_ENV) NETLIST=$(SAT_SYNTH_RESULTS)/1_2_yosys.v tests/run_own_checks.sh four_state || status=1; \
	wait $$switching || status=1; \
	exit $$status

# Picture of the change: its cells by group over the SRAMs, with their connections
IMAGE_DB ?= $(SAT_RESULTS)/6_final.odb
IMAGE_PNG ?= $(SAT_RESULTS)/eco_region.png
image-saturation:
	IMAGE_DB=$(IMAGE_DB) IMAGE_TXT=$(IMAGE_PNG:.png=.txt) openroad -exit -no_init $(SAT_SOURCE)/eco_image_dump.tcl
	IMAGE_TXT=$(IMAGE_PNG:.png=.txt) IMAGE_PNG=$(IMAGE_PNG) QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) $(SAT_SOURCE)/eco_image.py

# Hand-off views of release 1.1
# The release 1.0 rules write them from the ECO's database with the patched copy's constraints. The database is
# taken as it stands (-o), because in the sub-make the release 1.0 ECO rules also name it.
SAT_VIEWS = $(WORK_HOME)/views_saturation
views-saturation: $(SAT_RESULTS)/6_final.gds | $(SAT_COPY)/design.json
	$(MAKE) --no-print-directory views -o $(SAT_RESULTS)/6_final.odb -o $(SAT_RESULTS)/6_final.gds \
	  FLOW_VARIANT=saturation ECO_RESULTS=$(SAT_RESULTS) VIEWS=$(SAT_VIEWS) \
	  VIEW_CONSTRAINTS=$(abspath $(SAT_COPY))/flow/constraints
