# ------------------------------------------------------------------
# checks.mk : own checks of clocks, buffers, loop and area
# ------------------------------------------------------------------

# The Makefile's own CHECK_ODB default serves check-floorplan. These checks take CHECK_ODB
# from the command line or the environment only, and otherwise judge the final database.
OWN_ODB      = $(if $(filter command% environment%,$(origin CHECK_ODB)),$(CHECK_ODB),$(BUILD)/final.odb)
CHECK_OUT   ?= $(BUILD)/checks
CHECK_CPUS  ?= 0-1
OWN_OPENROAD = OMP_NUM_THREADS=2 taskset -c $(CHECK_CPUS) openroad -exit -no_init -threads 2
OWN_MAKE     = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: check-own check-clocks check-gray check-latency check-area check-ports check-occupancy occupancy-record
.PHONY: check-clocks-bad check-gray-bad check-latency-bad check-area-bad check-ports-bad check-occupancy-bad

define need_odb
@test -f $(OWN_ODB) || { echo "$(1): FAIL, $(OWN_ODB) is missing"; exit 1; }
@mkdir -p $(CHECK_OUT)
endef

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# One session per mode and corner, each with its own Liberty. Every session runs, and a
# session that stops before its verdict prints the error that stopped it.
CLOCK_MODES ?= func shift

check-clocks:
	$(call need_odb,clock check)
	@failed=0; \
	for mode in $(CLOCK_MODES); do \
	    for corner in SS FF; do \
	        report=$(CHECK_OUT)/clocks_$${mode}_$$corner.rpt; \
	        log=$(CHECK_OUT)/clocks_$${mode}_$$corner.log; \
	        rm -f $$report; \
	        CHECK_ODB=$(OWN_ODB) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_REPORT=$$report \
	            $(OWN_OPENROAD) checks/clock_report.tcl > $$log 2>&1 || failed=1; \
	        grep -h -E "^(clock check|Error)" $$log \
	            || { echo "clock check $$mode $$corner: FAIL, no verdict (log in $$log)"; failed=1; }; \
	    done; \
	done; \
	test $$failed -eq 0

# Extraction runs in each session on the routed wires, with the platform's rcx_patterns.rules.
# CHECK_RUN, when set, names the run of the database in the reports.
check-gray:
	$(call need_odb,gray check)
	@failed=0; \
	for corner in SS FF; do \
	    report=$(CHECK_OUT)/gray_$$corner.rpt; \
	    log=$(CHECK_OUT)/gray_$$corner.log; \
	    rm -f $$report; \
	    CHECK_ODB=$(OWN_ODB) CHECK_CORNER=$$corner CHECK_REPORT=$$report \
	        $(OWN_OPENROAD) checks/gray_report.tcl > $$log 2>&1 || failed=1; \
	    grep -h -E "^(gray check|Error)" $$log \
	        || { echo "gray check $$corner: FAIL, no verdict (log in $$log)"; failed=1; }; \
	done; \
	test $$failed -eq 0

# The loop latency belongs to the RTL, so this check reads no database.
check-latency:
	@CHECK_OUT=$(CHECK_OUT) CHECK_CPUS=$(CHECK_CPUS) checks/latency.sh

# The occupancy run of the testbench, built on its own. occupancy-record renews the committed
# report, which names the commit of the sources.
check-occupancy:
	@CHECK_OUT=$(CHECK_OUT) CHECK_CPUS=$(CHECK_CPUS) checks/occupancy.sh

occupancy-record:
	@CHECK_OUT=$(CHECK_OUT) CHECK_CPUS=$(CHECK_CPUS) CHECK_REPORT=runs/occupancy.rpt checks/occupancy.sh

# The occupancy run goes ahead of the function half of make ci, which runs beside the much longer
# layout half, so it adds about two minutes of build and a second of simulation there.
ci-function: check-occupancy

check-area:
	$(call need_odb,area check)
	@rm -f $(CHECK_OUT)/area.rpt
	@status=0; \
	CHECK_ODB=$(OWN_ODB) CHECK_REPORT=$(CHECK_OUT)/area.rpt \
	    $(OWN_OPENROAD) checks/area_report.tcl > $(CHECK_OUT)/area.log 2>&1 || status=1; \
	grep -h -E "^(area check|Error)" $(CHECK_OUT)/area.log \
	    || { echo "area check: FAIL, no verdict (log in $(CHECK_OUT)/area.log)"; status=1; }; \
	test $$status -eq 0

# No input port may reach an output port through logic, in either mode.
check-ports:
	$(call need_odb,port path check)
	@failed=0; \
	for mode in func shift; do \
	    log=$(CHECK_OUT)/ports_$$mode.log; \
	    rm -f $(CHECK_OUT)/ports_$$mode.rpt; \
	    CHECK_ODB=$(OWN_ODB) CHECK_MODE=$$mode CHECK_REPORT=$(CHECK_OUT)/ports_$$mode.rpt \
	        $(OWN_OPENROAD) checks/port_paths.tcl > $$log 2>&1 || failed=1; \
	    grep -h -E "^(port path check|Error)" $$log \
	        || { echo "port path check $$mode: FAIL, no verdict (log in $$log)"; failed=1; }; \
	done; \
	test $$failed -eq 0

# All six, each against its pending key. A listed miss is open, and a listed key
# whose check passes must leave signoff/pending.
OWN_KEYS := clocks:clock_budget gray:gray_pointers latency:loop_latency area:slvt_share \
    occupancy:buffer_occupancy ports:port_paths

check-own:
	@failed=0; \
	for entry in $(OWN_KEYS); do \
	    check=$${entry%%:*}; key=$${entry#*:}; \
	    if $(OWN_MAKE) check-$$check; then \
	        if grep -q "^$$key[[:space:]]" signoff/pending; then \
	            echo "$$key: passes, so its row in signoff/pending must go"; failed=$$((failed + 1)); \
	        fi; \
	    elif grep -q "^$$key[[:space:]]" signoff/pending; then \
	        echo "$$key: open, listed in signoff/pending"; \
	    else \
	        echo "$$key: failed"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "own checks: $$failed failed"; \
	test $$failed -eq 0

# ------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------

# Each target passes only when the check fails on every one of its bad inputs: a database
# that does not exist, limits lowered below the figures of CHECK_ODB, and fabricated logs.
# CHECK_ODB itself must exist, so that the lowered limits are what fails.
MISSING_ODB := tests/cases/owncheck_missing.odb
BAD_OUT      = $(CHECK_OUT)/bad

# $(1) case name, $(2) command that must fail
define must_fail
@mkdir -p $(BAD_OUT)
@if $(2) > $(BAD_OUT)/$(1).log 2>&1; then \
    cat $(BAD_OUT)/$(1).log; echo "$(1): the check passed a bad input"; exit 1; \
else \
    grep -h -E "FAIL|^Error" $(BAD_OUT)/$(1).log | tail -n 1; echo "$(1): failed, as it must"; \
fi
endef

check-clocks-bad:
	$(call need_odb,clock check)
	$(call must_fail,clocks_missing,env CHECK_ODB=$(MISSING_ODB) CHECK_MODE=func CHECK_CORNER=SS \
	    CHECK_REPORT=$(BAD_OUT)/clocks_missing.rpt $(OWN_OPENROAD) checks/clock_report.tcl)
	$(call must_fail,clocks_limits,env CHECK_ODB=$(OWN_ODB) CHECK_MODE=func CHECK_CORNER=SS \
	    INSERTION_LIMIT_PS=1 SKEW_LIMIT_PS=1 CHECK_REPORT=$(BAD_OUT)/clocks_limits.rpt \
	    $(OWN_OPENROAD) checks/clock_report.tcl)

check-gray-bad:
	$(call need_odb,gray check)
	$(call must_fail,gray_missing,env CHECK_ODB=$(MISSING_ODB) CHECK_CORNER=SS \
	    CHECK_REPORT=$(BAD_OUT)/gray_missing.rpt $(OWN_OPENROAD) checks/gray_report.tcl)
	$(call must_fail,gray_limits,env CHECK_ODB=$(OWN_ODB) CHECK_CORNER=SS \
	    GRAY_DELAY_LIMIT_PS=1 GRAY_SPREAD_LIMIT_PS=1 CHECK_REPORT=$(BAD_OUT)/gray_limits.rpt \
	    $(OWN_OPENROAD) checks/gray_report.tcl)
	@CASE_ODB=$(OWN_ODB) CASE_OUT=$(BAD_OUT)/gray_missing_bit.odb \
	    $(OWN_OPENROAD) tests/cases/gray_missing_bit.tcl > $(BAD_OUT)/gray_missing_bit_case.log 2>&1 \
	    || { echo "gray_missing_bit: the case was not built (log in $(BAD_OUT)/gray_missing_bit_case.log)"; exit 1; }
	$(call must_fail,gray_missing_bit,env CHECK_ODB=$(BAD_OUT)/gray_missing_bit.odb CHECK_CORNER=FF \
	    CHECK_REPORT=$(BAD_OUT)/gray_missing_bit.rpt $(OWN_OPENROAD) checks/gray_report.tcl)
	@rm -f $(BAD_OUT)/gray_missing_bit.odb

check-latency-bad:
	$(call must_fail,latency_missing,env LATENCY_LOG=tests/cases/owncheck_latency_missing.log \
	    CHECK_OUT=$(BAD_OUT) checks/latency.sh)
	$(call must_fail,latency_over,env LATENCY_LOG=tests/cases/owncheck_latency_over.log \
	    CHECK_OUT=$(BAD_OUT) checks/latency.sh)
	$(call must_fail,latency_unparsed,env LATENCY_LOG=tests/cases/owncheck_latency_unparsed.log \
	    CHECK_OUT=$(BAD_OUT) checks/latency.sh)
	$(call must_fail,latency_never,env LATENCY_LOG=tests/cases/owncheck_latency_never.log \
	    CHECK_OUT=$(BAD_OUT) checks/latency.sh)
	$(call must_fail,latency_limit,env LATENCY_LIMIT=10 CHECK_OUT=$(BAD_OUT) CHECK_CPUS=$(CHECK_CPUS) \
	    checks/latency.sh)

check-area-bad:
	$(call need_odb,area check)
	$(call must_fail,area_missing,env CHECK_ODB=$(MISSING_ODB) CHECK_REPORT=$(BAD_OUT)/area_missing.rpt \
	    $(OWN_OPENROAD) checks/area_report.tcl)
	$(call must_fail,area_limit,env CHECK_ODB=$(OWN_ODB) SLVT_LIMIT_PCT=1 CHECK_REPORT=$(BAD_OUT)/area_limit.rpt \
	    $(OWN_OPENROAD) checks/area_report.tcl)

check-ports-bad:
	$(call must_fail,ports_reset,env CHECK_MODE=func CHECK_REPORT=$(BAD_OUT)/ports_reset.rpt \
	    CHECK_NETLIST=tests/cases/port_paths_bad.v CHECK_TOP=port_paths_bad \
	    CHECK_SDC=tests/cases/port_paths_bad.sdc $(OWN_OPENROAD) checks/port_paths.tcl)

check-occupancy-bad:
	$(call must_fail,occupancy_missing,env OCCUPANCY_LOG=tests/cases/occupancy_missing.log \
	    CHECK_OUT=$(BAD_OUT) checks/occupancy.sh)
	$(call must_fail,occupancy_empty,env OCCUPANCY_LOG=tests/cases/occupancy_empty.log \
	    CHECK_OUT=$(BAD_OUT) checks/occupancy.sh)
	$(call must_fail,occupancy_full,env OCCUPANCY_LOG=tests/cases/occupancy_full.log \
	    CHECK_OUT=$(BAD_OUT) checks/occupancy.sh)
	$(call must_fail,occupancy_unparsed,env OCCUPANCY_LOG=tests/cases/occupancy_unparsed.log \
	    CHECK_OUT=$(BAD_OUT) checks/occupancy.sh)

# ------------------------------------------------------------------
# Power breakdown
# ------------------------------------------------------------------

# Power of a sign-off run by group, cell class with threshold flavour, and unit, from the
# database that it judged and its per-instance table. POWER_RUN names the run in the title.
POWER_SIGNOFF ?= build/signoff/$(DESIGN)
POWER_ODB     ?= $(BUILD)/final.odb
POWER_RUN     ?= this build
POWER_REPORT  ?= $(CHECK_OUT)/power_breakdown.rpt
POWER_LIMITS  ?= signoff/$(DESIGN).limits.toml
BREAKDOWN      = openroad -python -exit -no_init checks/power_breakdown.py

.PHONY: power-breakdown power-breakdown-bad

power-breakdown:
	@mkdir -p $(dir $(POWER_REPORT))
	$(BREAKDOWN) $(POWER_ODB) $(POWER_SIGNOFF)/power/instances.tsv $(POWER_SIGNOFF)/report.json \
	    $(POWER_LIMITS) "$(POWER_RUN)" $(POWER_REPORT)
	@cat $(POWER_REPORT)

# The breakdown must fail on a per-instance table that does not exist, on one with a line that
# cannot be read, and on a sign-off report without the power figures. None needs a build.
power-breakdown-bad:
	$(call must_fail,power_missing_table,$(BREAKDOWN) $(MISSING_ODB) tests/cases/power_missing.tsv \
	    tests/cases/power_report.json $(POWER_LIMITS) bad)
	@grep -q "FAIL, cannot read tests/cases/power_missing.tsv" $(BAD_OUT)/power_missing_table.log
	$(call must_fail,power_unparsed_line,$(BREAKDOWN) $(MISSING_ODB) tests/cases/power_unparsed.tsv \
	    tests/cases/power_report.json $(POWER_LIMITS) bad)
	@grep -q "FAIL, tests/cases/power_unparsed.tsv: line 3 cannot be read" $(BAD_OUT)/power_unparsed_line.log
	$(call must_fail,power_no_figures,$(BREAKDOWN) $(MISSING_ODB) tests/cases/power_unparsed.tsv \
	    tests/cases/power_report_no_figures.json $(POWER_LIMITS) bad)
	@grep -q "FAIL, tests/cases/power_report_no_figures.json has no figure internal_power_mw" \
	    $(BAD_OUT)/power_no_figures.log
