# ------------------------------------------------------------------
# views.mk : hand-off views and the LEF pin check
# ------------------------------------------------------------------

VIEWS         := $(BUILD)/views
VIEW_CORNERS  := SS TT FF
VIEW_MODES    := func shift
VIEW_THREADS  := 4
VIEW_OPENROAD := env OMP_NUM_THREADS=$(VIEW_THREADS) openroad -exit -no_init -threads $(VIEW_THREADS)
VIEW_TCL      := flow/settings.tcl constraints/common.tcl

VIEW_FILES := $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pg.v \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)

.PHONY: views views-update check-lef-pins check-lef-pins-bad

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

views: $(BUILD)/final.gds $(VIEW_FILES)
	@$(MAKE) --no-print-directory check-lef-pins
	@ls -l $^

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pg.v &: $(BUILD)/final.odb flow/abstract.tcl $(VIEW_TCL)
	@mkdir -p $(VIEWS)
	@echo "== abstract"
	@/usr/bin/time -f "abstract %e s" -o $(VIEWS)/abstract.time \
	    $(VIEW_OPENROAD) -log $(VIEWS)/abstract.log flow/abstract.tcl > /dev/null
	@cat $(VIEWS)/abstract.time

# The chip drives the ports with its own cells, so the views are written from the mode's
# constraints without their set_driving_cell. The line must be there to be taken out.
$(VIEWS)/%.views.sdc: constraints/%.sdc
	@mkdir -p $(VIEWS)
	@grep -q "^set_driving_cell" $< || { echo "$< has no set_driving_cell line"; exit 1; }
	sed "/^set_driving_cell/d" $< > $@

.SECONDARY: $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(mode).views.sdc)

$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_%.spef: $(VIEWS)/func.views.sdc $(BUILD)/final.odb flow/timing_view.tcl $(VIEW_TCL)
	@echo "== timing view $*"
	@/usr/bin/time -f "timing view $* %e s" -o $(VIEWS)/timing_$*.time \
	    env VIEW_CORNER=$* VIEW_SDC=$< \
	    $(VIEW_OPENROAD) -log $(VIEWS)/timing_$*.log flow/timing_view.tcl > /dev/null
	@cat $(VIEWS)/timing_$*.time

$(VIEWS)/$(DESIGN)_%.sdc: $(VIEWS)/%.views.sdc $(VIEWS)/$(DESIGN)_SS.spef flow/mode_sdc.tcl $(VIEW_TCL)
	@echo "== sdc $*"
	@/usr/bin/time -f "sdc $* %e s" -o $(VIEWS)/sdc_$*.time \
	    env VIEW_MODE=$* VIEW_SDC=$< \
	    $(VIEW_OPENROAD) -log $(VIEWS)/sdc_$*.log flow/mode_sdc.tcl > /dev/null
	@cat $(VIEWS)/sdc_$*.time

# The committed LEF and Liberty models are copied from the build, and the sign-off run holds
# them equal to the views built there.
views-update: $(VIEWS)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)
	@mkdir -p views
	cp $^ views/

# The sign-off run compares the committed views with these.
signoff: views

# Clock insertion and port timing of the models, as the integration notes quote them
SUMMARY_VIEWS ?= views
.PHONY: view-summary
view-summary: $(SUMMARY_VIEWS)/$(DESIGN)_SS.lib $(SUMMARY_VIEWS)/$(DESIGN)_FF.lib flow/view_summary.py
	python3 flow/view_summary.py $(SUMMARY_VIEWS)/$(DESIGN)_SS.lib $(SUMMARY_VIEWS)/$(DESIGN)_FF.lib

# ------------------------------------------------------------------
# Models against flat timing
# ------------------------------------------------------------------

# The inputs are not prerequisites, so that a missing one fails the comparison instead of
# starting the flow. The flat sessions run at two threads beside a running flow.
COMPARE_ODB      ?= $(BUILD)/final.odb
COMPARE_SDC      ?= $(VIEWS)/func.views.sdc
COMPARE_SPEF_SS  ?= $(VIEWS)/$(DESIGN)_SS.spef
COMPARE_SPEF_FF  ?= $(VIEWS)/$(DESIGN)_FF.spef
COMPARE_LIB_SS   ?= $(VIEWS)/$(DESIGN)_SS.lib
COMPARE_LIB_FF   ?= $(VIEWS)/$(DESIGN)_FF.lib
COMPARE_OUT      ?= $(VIEWS)/compare
COMPARE_OPENROAD := env OMP_NUM_THREADS=2 openroad -exit -no_init -threads 2
COMPARE_FLAT      = $(COMPARE_OUT)/flat_SS.rpt $(COMPARE_OUT)/flat_FF.rpt

.PHONY: view-compare view-compare-bad

view-compare:
	@mkdir -p $(COMPARE_OUT)
	@status=0; \
	for corner in SS FF; do \
	    if [ $$corner = SS ]; then lib=$(COMPARE_LIB_SS); spef=$(COMPARE_SPEF_SS); \
	    else lib=$(COMPARE_LIB_FF); spef=$(COMPARE_SPEF_FF); fi; \
	    report=$(COMPARE_OUT)/flat_$$corner.rpt; log=$(COMPARE_OUT)/flat_$$corner.log; \
	    rm -f $$report; \
	    echo "== flat timing $$corner"; \
	    /usr/bin/time -f "flat timing $$corner %e s, %M kB" -o $(COMPARE_OUT)/flat_$$corner.time \
	        env COMPARE_CORNER=$$corner COMPARE_ODB=$(COMPARE_ODB) COMPARE_SPEF=$$spef \
	        COMPARE_SDC=$(COMPARE_SDC) COMPARE_LIB=$$lib COMPARE_REPORT=$$report \
	        $(COMPARE_OPENROAD) flow/view_compare.tcl > $$log 2>&1 || status=1; \
	    grep -h -E "^(view compare|Error)" $$log \
	        || { echo "view compare $$corner: FAIL, no report (log in $$log)"; status=1; }; \
	    cat $(COMPARE_OUT)/flat_$$corner.time; \
	done; \
	python3 flow/view_compare.py $(COMPARE_LIB_SS) $(COMPARE_LIB_FF) $(COMPARE_FLAT) \
	    > $(COMPARE_OUT)/view_compare.rpt 2>&1 || status=1; \
	cat $(COMPARE_OUT)/view_compare.rpt; \
	test $$status -eq 0

# The comparison must fail on a model whose lane 1 setup arcs are 50 ps late, and on a flat
# report that stops before its end. Both reuse the flat reports of make view-compare.
COMPARE_BAD := $(COMPARE_OUT)/bad

view-compare-bad: tests/cases/view_setup_shifted.awk
	@for report in $(COMPARE_FLAT); do \
	    test -f $$report || { echo "view-compare-bad: FAIL, $$report is missing, make view-compare writes it"; exit 1; }; \
	done
	@mkdir -p $(COMPARE_BAD)
	awk -f tests/cases/view_setup_shifted.awk $(COMPARE_LIB_SS) > $(COMPARE_BAD)/$(DESIGN)_SS.lib
	sed "/^end of report$$/d" $(COMPARE_OUT)/flat_FF.rpt > $(COMPARE_BAD)/flat_FF_stopped.rpt
	$(call must_fail,view_setup_shifted,python3 flow/view_compare.py $(COMPARE_BAD)/$(DESIGN)_SS.lib \
	    $(COMPARE_LIB_FF) $(COMPARE_FLAT))
	@grep -q -E "^lane1_data, lane1_marker +SS +setup .* FAIL" $(BAD_OUT)/view_setup_shifted.log \
	    || { echo "view_setup_shifted: the comparison failed, but not on the shifted arcs"; exit 1; }
	$(call must_fail,view_report_stopped,python3 flow/view_compare.py $(COMPARE_LIB_SS) $(COMPARE_LIB_FF) \
	    $(COMPARE_OUT)/flat_SS.rpt $(COMPARE_BAD)/flat_FF_stopped.rpt)
	@grep -q "flat_FF_stopped.rpt: the report has no end line" $(BAD_OUT)/view_report_stopped.log \
	    || { echo "view_report_stopped: the comparison failed, but not on the stopped report"; exit 1; }

# ------------------------------------------------------------------
# LEF pin check
# ------------------------------------------------------------------

LEF_ODB  ?= $(BUILD)/final.odb
LEF_FILE ?= $(VIEWS)/$(DESIGN).lef
LEF_OUT   = $(VIEWS)/checks

check-lef-pins:
	@mkdir -p $(LEF_OUT)
	@status=0; \
	CHECK_ODB=$(LEF_ODB) CHECK_LEF=$(LEF_FILE) CHECK_REPORT=$(LEF_OUT)/lef_pins.rpt \
	    openroad -exit -no_init -threads 1 checks/lef_pins.tcl > $(LEF_OUT)/lef_pins.log 2>&1 || status=1; \
	grep -h -E "^(lef pin|Error)" $(LEF_OUT)/lef_pins.log \
	    || { echo "lef pin check: FAIL, no verdict (log in $(LEF_OUT)/lef_pins.log)"; status=1; }; \
	test $$status -eq 0

# The case moves one pin of the built abstract. The check must fail on it, and on a LEF that
# does not exist.
LEF_MOVED := $(LEF_OUT)/bad/$(DESIGN)_pin_moved.lef

check-lef-pins-bad: $(VIEWS)/$(DESIGN).lef tests/cases/lef_pin_moved.awk
	@mkdir -p $(LEF_OUT)/bad
	awk -f tests/cases/lef_pin_moved.awk $(VIEWS)/$(DESIGN).lef > $(LEF_MOVED)
	$(call must_fail,lef_missing,env CHECK_ODB=$(LEF_ODB) CHECK_LEF=tests/cases/lef_missing.lef \
	    CHECK_REPORT=$(LEF_OUT)/bad/lef_missing.rpt openroad -exit -no_init -threads 1 checks/lef_pins.tcl)
	$(call must_fail,lef_pin_moved,env CHECK_ODB=$(LEF_ODB) CHECK_LEF=$(LEF_MOVED) \
	    CHECK_REPORT=$(LEF_OUT)/bad/lef_pin_moved.rpt openroad -exit -no_init -threads 1 checks/lef_pins.tcl)
