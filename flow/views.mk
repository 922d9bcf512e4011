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
