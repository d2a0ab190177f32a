# CUESTA-JTA build

FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= $(CURDIR)/build/flow
NUM_CORES ?= 8
PYTHON_EXE ?= python3
FLOW_VARIANT = base

override WORK_HOME := $(abspath $(WORK_HOME))
RESULTS = $(WORK_HOME)/results/ihp-sg13g2/cuesta_jta/$(FLOW_VARIANT)
OBJECTS = $(WORK_HOME)/objects/ihp-sg13g2/cuesta_jta/$(FLOW_VARIANT)
SETTINGS = $(WORK_HOME)/settings
SCRIPTS = $(CURDIR)/flow/scripts

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)
ORFS_RUN = $(ORFS) run RUN_SCRIPT=

RTL = $(wildcard rtl/*.sv) $(wildcard design.json)
SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
SDC = $(abspath $(or $(SDC_FILE),flow/constraints/cuesta_jta_flow.sdc))

# Keep the hand-written SDC in every stage
# write_sdc drops the -to list of an exception that names cells, which turns each crossing bound
# into a bound on every path from its clock and removes their hold checks. So after each step the
# stage SDCs are replaced by the flow SDC itself, read with the tree built from the clock tree on.
define keep_sdc
	@for file in $(RESULTS)/[123]_*.sdc; do [ -e "$$file" ] && cp $(SDC) "$$file"; done; true
	@for file in $(RESULTS)/[456]_*.sdc; do \
	  [ -e "$$file" ] && printf 'set ::clock_tree_built 1\nsource %s\n' $(SDC) > "$$file"; done; true
endef

.PHONY: synth floorplan place cts route final gds eco signoff signoff-1.0 signoff-1.1 own-checks image-final image-clock ci-place ci-flow check-place check-setup check-floorplan \
        check-floorplan-fails check-setup-fails timing image clean-flow
.DELETE_ON_ERROR:

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds

# Split settings by stage
# Each stage depends on its own part of flow/config.mk, so a changed setting restarts the flow
# from its stage. A part is rewritten only when its text changes.
$(SETTINGS)/%.mk: flow/config.mk
	@mkdir -p $(SETTINGS)
	@awk -v stage='$*' 'BEGIN { part = "design" } \
	  /^# (Synthesis|Floorplan|Placement|Clock tree|Routing)$$/ { part = tolower(substr($$0, 3)); gsub(/ /, "_", part) } \
	  part == stage' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
$(RESULTS)/1_synth.odb: $(RTL) $(SDC) $(SETTINGS)/design.mk $(SETTINGS)/synthesis.mk $(SCRIPTS)/synth_keep_banks.tcl \
                        $(SCRIPTS)/synth_flatten.tcl
	$(ORFS) clean_synth
	$(ORFS) $(RESULTS)/1_2_yosys.v
	mv $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys_banks.v
	CELL_LIB=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  SRAM_LIB=$(SRAM_LIB) NETLIST_IN=$(RESULTS)/1_2_yosys_banks.v NETLIST_OUT=$(RESULTS)/1_2_yosys.v \
	  STAT_FILE=$(WORK_HOME)/reports/ihp-sg13g2/cuesta_jta/$(FLOW_VARIANT)/synth_flat_stat.txt \
	  yosys -c $(SCRIPTS)/synth_flatten.tcl > $(WORK_HOME)/logs/ihp-sg13g2/cuesta_jta/$(FLOW_VARIANT)/1_2_yosys_flatten.log
	$(ORFS) synth
	$(keep_sdc)

# Check the synthesized area against the frozen core
# The outline is a constant of the flow configuration. This step predicts the floorplan's utilization from the
# synthesized netlist and stops the flow if it leaves the target's tolerance.
$(WORK_HOME)/core_area.rpt: $(RESULTS)/1_synth.odb $(SCRIPTS)/core_area.tcl $(SETTINGS)/floorplan.mk
	$(ORFS_RUN)$(SCRIPTS)/core_area.tcl RUN_LOG_NAME_STEM=2_0_core_area

# Floorplan, macros, scan flops and power grid
FLOORPLAN_SCRIPTS = floorplan_geometry.tcl pin_placement.tcl make_tracks.tcl scan_common.tcl scan_replace.tcl \
                    macro_placement.tcl post_macro_place.tcl pass_through_placement.tcl sram_pin_buffers.tcl tapcell.tcl pdn.tcl fastroute.tcl
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(WORK_HOME)/core_area.rpt $(SETTINGS)/floorplan.mk \
                            $(addprefix $(SCRIPTS)/,$(FLOORPLAN_SCRIPTS))
	$(ORFS) do-floorplan
	$(keep_sdc)

# Global placement and scan stitching
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(SETTINGS)/placement.mk $(SCRIPTS)/scan_stitch.tcl \
                             $(SCRIPTS)/scan_common.tcl $(SCRIPTS)/scan_enable_tree.tcl $(SCRIPTS)/set_rc.tcl
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(keep_sdc)

# Electrical repair, detailed placement and timing repair
$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb $(SCRIPTS)/global_connect.tcl
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc
	$(keep_sdc)
	$(ORFS) do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $@

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(SETTINGS)/clock_tree.mk $(SCRIPTS)/post_cts.tcl \
                      $(SCRIPTS)/core_mux_placement.tcl $(SCRIPTS)/remove_buffer_chains.tcl \
                      $(SCRIPTS)/pre_cts.tcl $(SCRIPTS)/sram_clock_pins.tcl
	$(ORFS) do-cts
	$(keep_sdc)

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(SETTINGS)/routing.mk $(SCRIPTS)/sram_antenna.tcl \
                        $(SCRIPTS)/pre_global_route.tcl
	$(ORFS) do-5_1_grt
	$(keep_sdc)
	$(ORFS) do-5_2_route
	$(keep_sdc)
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(keep_sdc)

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(ORFS) do-6_1_fill do-6_1_fill.sdc
	$(keep_sdc)
	$(ORFS) do-6_final.sdc do-6_report
	$(keep_sdc)

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

include flow/eco.mk
include flow/views.mk
include eco/saturation/saturation.mk
include flow/gated.mk
include flow/spares.mk
include flow/spares_checks.mk
include flow/metal_eco.mk
include eco/uncorrectable/uncorrectable.mk
include eco/mends/mends.mk

# Sign-off
# The installed sign-off command judges each release's database in every mode and corner, and the own checks cover
# what it does not measure: skew and insertion per mode, the clock gates, utilization, the scan shift, the SRAM
# wrapper timing, the four-state run, the switching simulation, the constraint and floorplan checks on the release's
# placement, in releases 1.3 and 1.4 the spare cells and, in release 1.4, the wires held outside the change and the
# rebuilt release 1.3 database. make signoff builds release 1.3 and the change on it and judges release 1.4, which
# is frozen against release 1.3. signoff-1.2 and signoff-1.3 build and judge release 1.2 (frozen against release
# 1.1) or release 1.3 (frozen against release 1.2), and signoff-1.1 and signoff-1.0 the earlier releases by the
# rules that built them. Release 1.4 keeps release 1.3's placement, so its constraint and floorplan checks read
# release 1.3's legalized placement, which the frozen check of sign-off holds equal cell by cell.
# A judged release gets a sign-off run, a run at the release bars and all its own checks. An own check that fails is
# open when signoff/pending lists it as CHECK_TAG, with the release's tag (utilization_gated: release 1.2's
# utilization check). A check that reports items, as the constraint and floorplan checks do, is open only when the
# row quotes the line of every item that failed. Any other failure fails the target.
SIGNOFF_LOGS = build/signoff_logs
SIGNOFF_PENDING = signoff/pending
SIGNOFF_JOBS = 4
SWITCHING_CHECK ?= tests/switching/run_start_values.sh

# Releases
SIGNOFF_BUILD_1.1 = eco-saturation
SIGNOFF_BUILD_1.2 = gated-eco
SIGNOFF_BUILD_1.3 = spares-eco
SIGNOFF_BUILD_1.4 = uncorrectable-eco
SIGNOFF_BUILD_1.5 = mends-eco
SIGNOFF_BUILDS_1.2 = 1.1 1.2
SIGNOFF_BUILDS_1.3 = 1.2 1.3
SIGNOFF_BUILDS_1.4 = 1.3 1.4
SIGNOFF_BUILDS_1.5 = 1.3 1.4 1.5
SIGNOFF_CONFIG_1.2 = cuesta_jta_gated
SIGNOFF_CONFIG_1.3 = cuesta_jta_spares
SIGNOFF_CONFIG_1.4 = cuesta_jta_uncorrectable
SIGNOFF_CONFIG_1.5 = cuesta_jta_mends
OWN_CHECK_TAG_1.2 = gated
OWN_CHECK_TAG_1.3 = spares
OWN_CHECK_TAG_1.4 = uncorrectable
OWN_CHECK_TAG_1.5 = mends
OWN_CHECK_DIR_1.2 = $(GATED_CHECKS)
OWN_CHECK_DIR_1.3 = $(SPARES_CHECKS)
OWN_CHECK_DIR_1.4 = $(UNC_CHECKS)
OWN_CHECK_DIR_1.5 = $(MENDS_CHECKS)
OWN_CHECK_LIST_1.2 = clock_skew clock_gates utilization scan_shift sram_timing four_state switching check_setup \
                     check_floorplan
OWN_CHECK_LIST_1.3 = $(OWN_CHECK_LIST_1.2) spare_cells
OWN_CHECK_LIST_1.4 = $(OWN_CHECK_LIST_1.3) wire_hold release_base
OWN_CHECK_LIST_1.5 = $(OWN_CHECK_LIST_1.4)

# Placement of each release
# The constraint and floorplan checks read it with the settings of the flow that built it, in a work folder of the
# release's own checks. Release 1.3 leaves out the spare flops whose inputs are all tied.
CHECK_DB_1.2 = $(GATED_RESULTS)/3_place.odb
CHECK_DB_1.3 = $(SPARES_RESULTS)/3_place.odb
CHECK_MAKE_1.2 = $(GATED_MAKE)
CHECK_MAKE_1.3 = $(SPARES_MAKE)
CHECK_ENV_1.3 = SCAN_SPARE_PATTERN='$(SPARES_FLOP_PATTERN)'
CHECK_DB_1.4 = $(CHECK_DB_1.3)
CHECK_MAKE_1.4 = $(CHECK_MAKE_1.3)
CHECK_ENV_1.4 = $(CHECK_ENV_1.3)
CHECK_DB_1.5 = $(CHECK_DB_1.3)
CHECK_MAKE_1.5 = $(CHECK_MAKE_1.3)
CHECK_ENV_1.5 = $(CHECK_ENV_1.3)

# The patched copy runs the own checks with its own copy of the runner
$(SAT_COPY)/design.json: tests/run_own_checks.sh

.PHONY: signoff-1.2 signoff-1.3 signoff-1.4 signoff-1.5 signoff-verdict signoff-build-1.1 signoff-build-1.2 \
        signoff-build-1.3 signoff-build-1.4 signoff-build-1.5 signoff-run-1.2 signoff-run-1.3 signoff-run-1.4 \
        signoff-run-1.5 signoff-own-1.2 signoff-own-1.3 signoff-own-1.4 signoff-own-1.5 check-setup-1.2 \
        check-setup-1.3 check-setup-1.4 check-setup-1.5 check-floorplan-1.2 check-floorplan-1.3 check-floorplan-1.4 \
        check-floorplan-1.5

# Build and judge releases
# The releases' logs and own check results are cleared first, so that a run that did not happen leaves none.
signoff signoff-1.5: SIGNOFF_RELEASES = 1.5
signoff-1.2: SIGNOFF_RELEASES = 1.2
signoff-1.3: SIGNOFF_RELEASES = 1.3
signoff-1.4: SIGNOFF_RELEASES = 1.4
signoff signoff-1.2 signoff-1.3 signoff-1.4 signoff-1.5: | $(GATED_SDC) $(UNC_SDC)
	@mkdir -p $(SIGNOFF_LOGS)
	rm -f $(patsubst %,$(SIGNOFF_LOGS)/%.log,$(call signoff_logs,$(SIGNOFF_RELEASES))) \
	  $(foreach release,$(SIGNOFF_RELEASES),$(OWN_CHECK_DIR_$(release))/*.result)
	-$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) \
	  $(foreach release,$(SIGNOFF_RELEASES),signoff-run-$(release) signoff-own-$(release))
	$(MAKE) --no-print-directory signoff-verdict SIGNOFF_RELEASES="$(SIGNOFF_RELEASES)"

# Build a release
# Each build is a serial make without -k: a stage rule calls the flow for several steps at once, and they must run
# in order.
SIGNOFF_MAKE = $(MAKE) --no-print-directory -S -j1
signoff-build-1.4: signoff-build-1.3
signoff-build-1.5: signoff-build-1.4
signoff-build-1.1 signoff-build-1.2 signoff-build-1.3 signoff-build-1.4 signoff-build-1.5: signoff-build-%:
	@mkdir -p $(SIGNOFF_LOGS)
	$(SIGNOFF_MAKE) $(SIGNOFF_BUILD_$*) > $(SIGNOFF_LOGS)/release_$(subst .,_,$*)_build.log 2>&1

# Judge a release
# The sign-off runs wait for both databases that they compare, and the own checks for their release's database
# only. Their failures are left to signoff-verdict, which reads the logs, so that every run ends and is reported.
signoff-run-1.2: signoff-build-1.1 signoff-build-1.2
signoff-run-1.3: signoff-build-1.2 signoff-build-1.3
signoff-own-1.2: signoff-build-1.2
signoff-own-1.3: signoff-build-1.3
signoff-run-1.4: signoff-build-1.3 signoff-build-1.4
signoff-own-1.4: signoff-build-1.4
signoff-run-1.5: signoff-build-1.4 signoff-build-1.5
signoff-own-1.5: signoff-build-1.5

# The patched copies and constraints are made once, ahead of the runs that read them side by side
signoff-run-1.2 signoff-run-1.3 signoff-run-1.4 signoff-run-1.5 signoff-own-1.2 signoff-own-1.3 signoff-own-1.4 \
signoff-own-1.5: | $(GATED_SDC) $(UNC_SDC)

# The run at the release bars goes beside the plain run, in a folder of its own, to save half an hour.
signoff-run-1.2 signoff-run-1.3 signoff-run-1.4 signoff-run-1.5: signoff-run-%:
	@mkdir -p $(SIGNOFF_LOGS)
	-signoff run signoff/$(SIGNOFF_CONFIG_$*).toml > $(SIGNOFF_LOGS)/$(SIGNOFF_CONFIG_$*).log 2>&1 & \
	signoff run signoff/$(SIGNOFF_CONFIG_$*).toml --release --out build/signoff_release/$(SIGNOFF_CONFIG_$*) \
	  > $(SIGNOFF_LOGS)/$(SIGNOFF_CONFIG_$*)_release.log 2>&1; \
	wait

# The placement checks run beside the others, from the project's own tree, with a log of their own.
signoff-own-1.2 signoff-own-1.3 signoff-own-1.4 signoff-own-1.5: signoff-own-%:
	@mkdir -p $(SIGNOFF_LOGS)
	rm -f $(OWN_CHECK_DIR_$*)/*.result
	-OUT=$(OWN_CHECK_DIR_$*) CHECK_RELEASE=$* MAKE="$(MAKE)" tests/run_own_checks.sh check_setup check_floorplan \
	  > $(SIGNOFF_LOGS)/place_checks_$(OWN_CHECK_TAG_$*).log 2>&1 & \
	SWITCHING_CHECK=$(SWITCHING_CHECK) $(SIGNOFF_MAKE) own-checks-$(OWN_CHECK_TAG_$*) \
	  > $(SIGNOFF_LOGS)/own_checks_$(OWN_CHECK_TAG_$*).log 2>&1; \
	wait

# Check a release's placement
# The floorplan check's settings file is written again on every run, so that it holds the release flow's variables
# as they stand.
check-setup-1.2 check-floorplan-1.2: CHECK_RELEASE = 1.2
check-setup-1.3 check-floorplan-1.3: CHECK_RELEASE = 1.3
check-setup-1.4 check-floorplan-1.4: CHECK_RELEASE = 1.4
check-setup-1.5 check-floorplan-1.5: CHECK_RELEASE = 1.5
CHECK_WORK = $(OWN_CHECK_DIR_$(CHECK_RELEASE))/placement
check_release = $(CHECK_ENV_$(CHECK_RELEASE)) $(CHECK_MAKE_$(CHECK_RELEASE)) WORK_HOME=$(CHECK_WORK) NUM_CORES=1 \
                $(1) CHECK_DB=$(CHECK_DB_$(CHECK_RELEASE)) CHECK_LEGAL=1

check-setup-1.2 check-setup-1.3 check-setup-1.4 check-setup-1.5: | $(GATED_SDC)
	$(call check_release,check-setup)

check-floorplan-1.2 check-floorplan-1.3 check-floorplan-1.4 check-floorplan-1.5: | $(GATED_SDC)
	rm -f $(CHECK_WORK)/objects/*/*/*/vars.tcl
	$(call check_release,check-floorplan)

# Verdict from the logs
# A sign-off run passes with SIGNOFF PASS, or with SIGNOFF OPEN when all that failed is on the pending list. The run
# at the release bars passes with SIGNOFF PASS alone. A log without a verdict is a run that did not end, and fails.
# The own checks are judged by tests/run_own_checks.sh --verdict from their results. Without the builds, this
# judges the logs and results as they stand.
SIGNOFF_RELEASES ?= 1.5
signoff_builds = $(subst .,_,$(sort $(foreach release,$(1),$(SIGNOFF_BUILDS_$(release)))))
signoff_logs = $(patsubst %,release_%_build,$(call signoff_builds,$(1))) \
               $(foreach release,$(1),$(SIGNOFF_CONFIG_$(release)) $(SIGNOFF_CONFIG_$(release))_release \
                 own_checks_$(OWN_CHECK_TAG_$(release)) place_checks_$(OWN_CHECK_TAG_$(release)))
release_verdict = echo "=== verdict of release $(1)"; \
  for run in $(SIGNOFF_CONFIG_$(1)) $(SIGNOFF_CONFIG_$(1))_release; do \
    verdict=$$(grep '^SIGNOFF ' $(SIGNOFF_LOGS)/$$run.log 2>/dev/null | tail -n 1); \
    case "$$verdict" in \
      "SIGNOFF PASS "*) ;; \
      "SIGNOFF OPEN "*) case $$run in *_release) status=1 ;; esac ;; \
      *) status=1 ;; \
    esac; \
    echo "$$run: $${verdict:-no verdict in $(SIGNOFF_LOGS)/$$run.log}"; \
  done; \
  OUT=$(OWN_CHECK_DIR_$(1)) PENDING=$(SIGNOFF_PENDING) \
    tests/run_own_checks.sh --verdict $(OWN_CHECK_TAG_$(1)) $(OWN_CHECK_LIST_$(1)) || status=1;
signoff-verdict:
	@for log in $(call signoff_logs,$(SIGNOFF_RELEASES)); do \
	  echo "=== $$log"; tail -n 40 $(SIGNOFF_LOGS)/$$log.log 2>/dev/null || echo "missing: $$log did not run"; \
	done
	@status=0; \
	$(foreach release,$(SIGNOFF_RELEASES),$(call release_verdict,$(release))) \
	if [ $$status -eq 0 ]; then verdict=pass; else verdict=fail; fi; \
	echo "releases $(SIGNOFF_RELEASES): $$verdict"; \
	exit $$status

signoff-1.1: $(ECO_RESULTS)/6_final.gds
	mkdir -p build/signoff_logs
	( signoff run signoff/cuesta_jta.toml > build/signoff_logs/cuesta_jta.log 2>&1; status=$$?; \
	  tests/run_own_checks.sh > build/signoff_logs/own_checks.log 2>&1 || status=1; \
	  exit $$status ) & base=$$!; \
	status=0; \
	$(MAKE) --no-print-directory eco-saturation || status=1; \
	if [ $$status -eq 0 ]; then \
	  $(MAKE) --no-print-directory own-checks-saturation > build/signoff_logs/own_checks_saturation.log 2>&1 & checks=$$!; \
	  signoff run signoff/cuesta_jta_saturation.toml > build/signoff_logs/cuesta_jta_saturation.log 2>&1 || status=1; \
	  wait $$checks || status=1; \
	fi; \
	wait $$base || status=1; \
	for log in cuesta_jta own_checks cuesta_jta_saturation own_checks_saturation; do \
	  echo "=== $$log"; cat build/signoff_logs/$$log.log 2>/dev/null || echo "missing: $$log did not run"; \
	done; \
	exit $$status

signoff-1.0: $(ECO_RESULTS)/6_final.gds
	mkdir -p build/signoff_logs
	status=0; \
	signoff run signoff/cuesta_jta.toml > build/signoff_logs/cuesta_jta.log 2>&1 || status=1; \
	tests/run_own_checks.sh > build/signoff_logs/own_checks.log 2>&1 || status=1; \
	for log in cuesta_jta own_checks; do echo "=== $$log"; cat build/signoff_logs/$$log.log; done; \
	exit $$status

own-checks:
	tests/run_own_checks.sh

# Continuous integration
# The flow runs through global placement, then the constraints, the legality of the macros, the
# supply connections and the floorplan and scan targets are checked on that database.
CHECK_DB ?= $(RESULTS)/3_3_place_gp.odb
CHECK_SETTINGS ?= $(OBJECTS)/vars.tcl

# ci-place builds the database and the settings file that the checks share, so that CI can start every check on
# it side by side; ci-flow then runs the constraint and floorplan checks, each with its own log.
ci-place: $(RESULTS)/3_3_place_gp.odb $(CHECK_SETTINGS)

ci-flow: ci-place
	$(MAKE) --no-print-directory -j2 check-setup check-floorplan CHECK_DB=$(RESULTS)/3_3_place_gp.odb

# The same checks on the legalized placement, with the cells on their rows
check-place: $(RESULTS)/3_place.odb
	$(MAKE) --no-print-directory check-setup check-floorplan CHECK_DB=$(RESULTS)/3_place.odb CHECK_LEGAL=1

check-setup:
	$(ORFS_RUN)$(SCRIPTS)/check_setup.tcl RUN_LOG_NAME_STEM=check_setup CHECK_DB=$(abspath $(CHECK_DB))

$(OBJECTS)/vars.tcl: flow/config.mk
	$(ORFS) vars

CHECK_LOG_STEM ?= check_floorplan
check-floorplan: $(CHECK_SETTINGS)
	$(ORFS_RUN)$(SCRIPTS)/check_floorplan.tcl RUN_LOG_NAME_STEM=$(CHECK_LOG_STEM) \
	  CHECK_DB=$(abspath $(CHECK_DB)) CHECK_SETTINGS=$(abspath $(CHECK_SETTINGS))

# Show that the floorplan check catches a moved macro, a broken chain and a wrong setting
check-floorplan-fails: $(CHECK_SETTINGS)
	CHECK_DB=$(abspath $(CHECK_DB)) CHECK_SETTINGS=$(abspath $(CHECK_SETTINGS)) \
	  OUT=$(WORK_HOME)/bad_inputs MAKE="$(MAKE)" tests/check_floorplan/run_bad_inputs.sh

# Show that the constraint and legality checks catch a constraint on a missing port, an
# unclocked register, overlapping macros and a cell without supply
check-setup-fails:
	CHECK_DB=$(abspath $(CHECK_DB)) OUT=$(WORK_HOME)/bad_setup MAKE="$(MAKE)" tests/check_setup/run_bad_inputs.sh

# Slack by clock and corner
TIMING_DB ?= $(RESULTS)/3_place.odb
timing:
	$(ORFS_RUN)$(SCRIPTS)/report_timing.tcl RUN_LOG_NAME_STEM=report_timing TIMING_DB=$(abspath $(TIMING_DB))

# Layout picture
# The flow's own gallery script draws the placed DEF in KLayout.
image: $(RESULTS)/3_place.odb
	$(ORFS) do-klayout 3_place.odb.def
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd gallery_json=$(CURDIR)/flow/gallery.json \
	  -rd tech_file=$(OBJECTS)/klayout.lyt -rd results_path=$(RESULTS) -rm $(FLOW_HOME)/util/createGallery.py
	@echo "Picture: $(RESULTS)/gallery_placement.png"

# Routed layout picture
# KLayout draws the final GDS with the kit's layer colours, TopMetal grid hidden.
image-final: $(ECO_RESULTS)/6_final.gds
	IMAGE_GDS=$(ECO_RESULTS)/6_final.gds IMAGE_LYP=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  IMAGE_PNG=$(ECO_RESULTS)/layout_routed.png QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) $(SCRIPTS)/layout_image.py

# Clock tree picture: the core_clk tree's buffers and connections over the SRAMs, from TREE_DB (the final database
# unless given), into TREE_PNG
TREE_DB ?= $(ECO_RESULTS)/6_final.odb
TREE_PNG ?= $(ECO_RESULTS)/clock_tree.png
image-clock:
	TREE_DB=$(TREE_DB) TREE_TXT=$(TREE_PNG:.png=.txt) openroad -exit -no_init $(SCRIPTS)/clock_tree_dump.tcl
	TREE_TXT=$(TREE_PNG:.png=.txt) TREE_PNG=$(TREE_PNG) QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) \
	  $(SCRIPTS)/clock_tree_image.py

clean-flow:
	rm -rf $(WORK_HOME)

# Checks run on every landing
ci:
	tests/run_ci.sh
.PHONY: ci
