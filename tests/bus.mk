# BUS REPORT
# DEF picks the layout, by default the newer of the routed and the placed
# one. SPEF gives the parasitics of a routed layout, which are otherwise
# extracted.
BUS_DIR = build/bus
BUS_PLAN ?= scripts/bus_plan.tcl
BUS_TOLERANCE ?= $(STATION_TOLERANCE)
BUS_THREADS ?= 2
BUS_LAYOUTS = $(wildcard $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/3_place.def)
DEF ?= $(if $(BUS_LAYOUTS),$(firstword $(shell ls -t $(BUS_LAYOUTS))))
SPEF ?=

# One run: layout, plan and log
define run_bus_report
BUS_DEF=$(1) BUS_PLAN=$(2) BUS_SPEF=$(SPEF) BUS_TOLERANCE=$(BUS_TOLERANCE) openroad -no_splash -threads $(BUS_THREADS) -exit scripts/bus_report.tcl > $(3) 2>&1
endef

.PHONY: bus-report bus-report-cases

# The report starts at its title line, and a run that stops before it shows
# the end of its log.
bus-report:
	@test -n "$(DEF)" || (echo "bus-report: no layout in $(RESULTS_DIR), give DEF="; exit 1)
	@mkdir -p $(BUS_DIR)
	@$(call run_bus_report,$(DEF),$(BUS_PLAN),$(BUS_DIR)/bus_report.log); status=$$?; \
	if grep -q '^Bus stations' $(BUS_DIR)/bus_report.log; then \
	  sed -n '/^Bus stations/,$$p' $(BUS_DIR)/bus_report.log | tee $(BUS_DIR)/bus_report.rpt; \
	else tail -20 $(BUS_DIR)/bus_report.log; fi; \
	exit $$status

# CASES
# Each case must fail with a FAIL line: the layout or the constraints changed
# by a sed script, or another plan. A case's constraints keep the period that
# it writes, so no grade's period is passed to them. A run that stops without one fails the
# target.
BUS_CASE_DIR = $(BUS_DIR)/cases
BUS_CASE_LOG = $(BUS_CASE_DIR)/$$(basename $$case).log

define bus_case_result
line=$$(grep -m1 '^FAIL' $(BUS_CASE_LOG)) || { echo "$$case: stopped without a result"; tail -5 $(BUS_CASE_LOG); exit 1; }; \
echo "$$case: fails as it must: $$line"
endef

bus-report-cases:
	@test -n "$(DEF)" || (echo "bus-report-cases: no layout in $(RESULTS_DIR), give DEF="; exit 1)
	@mkdir -p $(BUS_CASE_DIR)
	@for case in tests/cases/bus_*.def.sed; do \
	  sed -f $$case $(DEF) > $(BUS_CASE_DIR)/case.def; \
	  if $(call run_bus_report,$(BUS_CASE_DIR)/case.def,$(BUS_PLAN),$(BUS_CASE_LOG)); then \
	    echo "$$case: passed, but must fail"; exit 1; \
	  fi; \
	  $(bus_case_result); \
	done
	@for case in tests/cases/bus_*.sdc.sed; do \
	  sed -f $$case $(SDC_FILE) > $(BUS_CASE_DIR)/case.sdc; \
	  if SDC_FILE=$(BUS_CASE_DIR)/case.sdc CLK_PERIOD= $(call run_bus_report,$(DEF),$(BUS_PLAN),$(BUS_CASE_LOG)); then \
	    echo "$$case: passed, but must fail"; exit 1; \
	  fi; \
	  $(bus_case_result); \
	done
	@for case in tests/cases/bus_*.tcl; do \
	  if $(call run_bus_report,$(DEF),$$case,$(BUS_CASE_LOG)); then \
	    echo "$$case: passed, but must fail"; exit 1; \
	  fi; \
	  $(bus_case_result); \
	done
