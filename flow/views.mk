# CUESTA-JTA hand-off views

# Every view is written from the routed database into $(VIEWS). VIEWS_RUN names the run in the files' headers.
VIEWS = $(WORK_HOME)/views
VIEW_REPORTS = $(VIEWS)/reports
VIEWS_RUN ?= $(notdir $(WORK_HOME))
VIEW_MODES = mode_a mode_b shift
VIEW_CORNERS = slow fast
VIEW_SOURCES = $(ECO_RESULTS)/6_final.odb

# Extraction corners
# The platform's OpenRCX rules have one extraction corner, so both timing corners read its SPEF. The kit's min and
# max rules for LibreLane gave a mode A setup slack of -7.39 ns at the slow corner on r15 against +0.48 ns with
# these, so they are not used.
VIEW_EXTRACTIONS = nominal
VIEW_RULES_nominal = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
VIEW_EXTRACTION_slow = nominal
VIEW_EXTRACTION_fast = nominal

VIEW_LIBS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/cuesta_jta_$(mode)_$(corner).lib))
VIEW_CHECKS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_REPORTS)/check_$(mode)_$(corner).rpt))
VIEW_FILES = $(VIEWS)/cuesta_jta.gds $(VIEWS)/cuesta_jta.lef $(VIEWS)/cuesta_jta.v $(VIEWS)/cuesta_jta_pg.v \
             $(foreach extraction,$(VIEW_EXTRACTIONS),$(VIEWS)/cuesta_jta_$(extraction).spef) \
             $(foreach mode,$(VIEW_MODES),$(VIEWS)/cuesta_jta_$(mode).sdc) $(VIEW_LIBS)
VIEW_CONSTRAINTS ?= flow/constraints
SDC_PARTS = $(VIEW_CONSTRAINTS)/cuesta_jta_common.sdc $(VIEW_CONSTRAINTS)/cuesta_jta_functional.sdc

.PHONY: views views-check views-check-fails pin-table

views: $(VIEW_FILES) $(VIEWS)/README.txt views-check

# Copy the stream
$(VIEWS)/cuesta_jta.gds: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# Write the mode SDCs, self-contained
# The hand-off copy keeps every constraint. The copy for the timing models leaves out the input driving cell,
# because write_timing_model would count its delay into every arc from the clock ports.
$(VIEWS)/cuesta_jta_%.sdc: $(VIEW_CONSTRAINTS)/cuesta_jta_%.sdc $(SDC_PARTS) $(SCRIPTS)/views_sdc.tcl
	@mkdir -p $(VIEWS)
	tclsh $(SCRIPTS)/views_sdc.tcl $< $@

$(VIEW_REPORTS)/liberty_%.sdc: $(VIEW_CONSTRAINTS)/cuesta_jta_%.sdc $(SDC_PARTS) $(SCRIPTS)/views_sdc.tcl
	@mkdir -p $(VIEW_REPORTS)
	tclsh $(SCRIPTS)/views_sdc.tcl $< $@ no_driver

# Extract the parasitics
$(VIEWS)/cuesta_jta_%.spef: $(VIEW_SOURCES) $(SCRIPTS)/views_extract.tcl
	@mkdir -p $(VIEWS)
	$(ORFS_RUN)$(SCRIPTS)/views_extract.tcl RUN_LOG_NAME_STEM=views_extract_$* \
	  VIEW_DB=$(ECO_RESULTS)/6_final.odb VIEW_RULES=$(VIEW_RULES_$*) VIEW_SPEF=$@

# Write the abstract, the netlists and the pin list
$(VIEWS)/cuesta_jta.lef $(VIEWS)/cuesta_jta.v $(VIEWS)/cuesta_jta_pg.v $(VIEW_REPORTS)/pins.tsv \
$(VIEW_REPORTS)/model_wrapper.v &: $(VIEW_SOURCES) $(SCRIPTS)/views_physical.tcl
	$(ORFS_RUN)$(SCRIPTS)/views_physical.tcl RUN_LOG_NAME_STEM=views_physical \
	  VIEW_DB=$(ECO_RESULTS)/6_final.odb VIEWS=$(VIEWS) VIEW_REPORTS=$(VIEW_REPORTS)

# Write one timing model a session
# Each session loads one corner's libraries and one mode's SDC, and also writes the flat port reports that the
# check compares the model against.
define timing_view
$(VIEWS)/cuesta_jta_$(1)_$(2).lib: $(VIEW_SOURCES) $(VIEWS)/cuesta_jta_$(VIEW_EXTRACTION_$(2)).spef \
                                    $(VIEW_REPORTS)/liberty_$(1).sdc $(SCRIPTS)/views_timing.tcl
	$(ORFS_RUN)$(SCRIPTS)/views_timing.tcl RUN_LOG_NAME_STEM=views_timing_$(1)_$(2) \
	  VIEW_DB=$(ECO_RESULTS)/6_final.odb VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SDC=$(VIEW_REPORTS)/liberty_$(1).sdc \
	  VIEW_SPEF=$(VIEWS)/cuesta_jta_$(VIEW_EXTRACTION_$(2)).spef VIEW_LIB=$$@ VIEW_REPORTS=$(VIEW_REPORTS) \
	  VIEW_RUN=$(VIEWS_RUN)
	test -s $$@

$(VIEW_REPORTS)/check_$(1)_$(2).rpt: $(VIEWS)/cuesta_jta_$(1)_$(2).lib $(VIEW_REPORTS)/model_wrapper.v \
                                     $(VIEWS)/cuesta_jta_$(1).sdc $(SCRIPTS)/views_check.py
	$(PYTHON_EXE) $(SCRIPTS)/views_check.py --lib $$< --wrapper $(VIEW_REPORTS)/model_wrapper.v \
	  --flat $(VIEW_REPORTS)/flat_$(1)_$(2).jsonl --derated $(VIEW_REPORTS)/flat_$(1)_$(2)_derated.jsonl \
	  --sdc $(VIEWS)/cuesta_jta_$(1).sdc --work $(VIEW_REPORTS)/check_$(1)_$(2) > $$@ || true
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(mode),$(corner)))))

# Compare every model with the flat block
# A check's report is kept when it fails, and the target fails on every report without a pass.
views-check: $(VIEW_CHECKS)
	@status=0; \
	for report in $(VIEW_CHECKS); do \
	  grep -E "RESULT|compared" $$report | sed "s|^|$$(basename $$report .rpt): |"; \
	  grep -q "^VIEWS CHECK RESULT PASS" $$report || status=1; \
	done; exit $$status

# Show the check failing on a damaged model
# One setup value of sym_valid is raised by 50 ps and the clock-to-output arc of sym_ready is removed.
views-check-fails: $(VIEWS)/cuesta_jta_mode_a_slow.lib $(VIEW_REPORTS)/model_wrapper.v $(VIEWS)/cuesta_jta_mode_a.sdc
	@mkdir -p $(VIEW_REPORTS)/bad
	awk -f $(SCRIPTS)/views_damage.awk $(VIEWS)/cuesta_jta_mode_a_slow.lib > $(VIEW_REPORTS)/bad/damaged.lib
	@if $(PYTHON_EXE) $(SCRIPTS)/views_check.py --lib $(VIEW_REPORTS)/bad/damaged.lib \
	  --wrapper $(VIEW_REPORTS)/model_wrapper.v --flat $(VIEW_REPORTS)/flat_mode_a_slow.jsonl \
	  --derated $(VIEW_REPORTS)/flat_mode_a_slow_derated.jsonl --sdc $(VIEWS)/cuesta_jta_mode_a.sdc \
	  --work $(VIEW_REPORTS)/bad > $(VIEW_REPORTS)/bad/check.rpt; then \
	  echo "views-check-fails: the check passed a damaged model"; exit 1; \
	else \
	  grep -E "DIFFERS|MISSING|RESULT" $(VIEW_REPORTS)/bad/check.rpt; \
	  echo "views-check-fails: the check failed on the damaged model, as it must"; \
	fi

# Write the notes
$(VIEWS)/README.txt: $(VIEW_FILES) $(VIEW_CHECKS) $(SCRIPTS)/views_notes.sh
	VIEWS=$(VIEWS) VIEWS_RUN=$(VIEWS_RUN) VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_MODES="$(VIEW_MODES)" \
	  sh $(SCRIPTS)/views_notes.sh > $@

# Generate the pin and timing tables of doc/pin_timing.rst
pin-table: $(VIEW_REPORTS)/pins.tsv $(VIEW_LIBS)
	$(PYTHON_EXE) $(SCRIPTS)/views_pin_table.py --reports $(VIEW_REPORTS) --views $(VIEWS) --run $(VIEWS_RUN) \
	  --doc doc/pin_timing.rst
