include flow/config.mk
include tools/flow.mk
include tools/sim.mk

BUILD_DIR ?= build/flow
export RESULTS_DIR = $(BUILD_DIR)/results
export REPORTS_DIR = $(BUILD_DIR)/reports
export LOGS_DIR = $(BUILD_DIR)/logs

PYTHON ?= python3
DESIGN_JSON ?= design.json
ifndef RTL_FILES
RTL_FILES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
endif
export RTL_FILES

# The stage whose design the checks read: place, final for the routed
# layout, or global for a look at global placement alone.
CHECK_STAGE ?= place
CHECK_RESULT = $(if $(filter global,$(CHECK_STAGE)),3_1_global,$(if $(filter final,$(CHECK_STAGE)),6_final,3_place))
CHECK_DEF = $(RESULTS_DIR)/$(CHECK_RESULT).def
CHECK_NETLIST = $(RESULTS_DIR)/$(CHECK_RESULT).v

SYNTH_NETLIST = $(RESULTS_DIR)/1_synth.v
FLOORPLAN_DB = $(RESULTS_DIR)/2_floorplan.odb
GLOBAL_DB = $(RESULTS_DIR)/3_1_global.odb
SPARES_DB = $(RESULTS_DIR)/3_2_spares.odb
PLACE_DB = $(RESULTS_DIR)/3_place.odb
CTS_DB = $(RESULTS_DIR)/4_cts.odb
ROUTE_DB = $(RESULTS_DIR)/5_route.odb
FINAL_DB = $(RESULTS_DIR)/6_final.odb
FINAL_DEF = $(RESULTS_DIR)/6_final.def
FINAL_NETLIST = $(RESULTS_DIR)/6_final.v
FINAL_GDS = $(RESULTS_DIR)/6_final.gds

.PHONY: synth floorplan global-place spares place cts route finish gds equivalence early check-floorplan check-floorplan-cases ci-flow clean-flow picture hold-classes worst-paths clock-power

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FILE) tools/synth.tcl flow/config.mk
	$(run_synthesis)

# FLOORPLAN
floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DB): $(SYNTH_NETLIST) flow/floorplan.py flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl \
		flow/libraries.tcl flow/constraints.tcl flow/checks.tcl flow/config.mk
	mkdir -p $(RESULTS_DIR) $(REPORTS_DIR)
	$(PYTHON) flow/floorplan.py --netlist $(SYNTH_NETLIST) --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
		--out $(RESULTS_DIR)/2_floorplan_plan.tcl | tee $(REPORTS_DIR)/2_floorplan.rpt
	$(call run_layout,flow/floorplan.tcl,2_floorplan)

# PLACEMENT
global-place: $(GLOBAL_DB)

$(GLOBAL_DB): $(FLOORPLAN_DB) flow/global_place.tcl flow/bus_stations.tcl $(BUS_PLAN)
	$(call run_layout,flow/global_place.tcl,3_1_global)

$(RESULTS_DIR)/3_1_global.def $(RESULTS_DIR)/3_1_global.v: $(GLOBAL_DB) ;

# SPARE CELLS AND SCAN CHAINS
spares: $(SPARES_DB)

$(SPARES_DB): $(GLOBAL_DB) flow/spares.tcl $(BUS_PLAN) flow/scan_stitch.tcl
	$(call run_layout,flow/spares.tcl,3_2_spares)
	grep '^spares:\|^scan:' $(LOGS_DIR)/3_2_spares.log

place: $(PLACE_DB)

$(PLACE_DB): $(SPARES_DB) flow/place.tcl
	$(call run_layout,flow/place.tcl,3_place)

$(RESULTS_DIR)/3_place.def $(RESULTS_DIR)/3_place.v: $(PLACE_DB) ;

# CLOCK TREE
cts: $(CTS_DB)

$(CTS_DB): $(PLACE_DB) flow/cts.tcl flow/clock_gates.tcl flow/corners.tcl flow/tree_constraints.tcl flow/scan_chains.tcl
	$(call run_layout,flow/cts.tcl,4_cts)

# ROUTING
# Global route writes 5_1_global_route.odb on the way, and stops the stage
# on any overflow.
route: $(ROUTE_DB)

$(ROUTE_DB): $(CTS_DB) flow/route.tcl $(POST_DETAIL_ROUTE_TCL)
	$(call run_layout,flow/route.tcl,5_route)

# FINISH
finish: $(FINAL_DB)

$(FINAL_DB): $(ROUTE_DB) flow/finish.tcl flow/scan_chains.tcl
	$(call run_layout,flow/finish.tcl,6_finish)

$(FINAL_DEF) $(FINAL_NETLIST): $(FINAL_DB) ;

# GDS
# The final DEF with the cells' own layouts; the SRAMs have none in the
# platform and stay empty cells.
gds: $(FINAL_GDS)

$(FINAL_GDS): $(FINAL_DEF) flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py --def $(FINAL_DEF) --lef $(TECH_LEF) $(SC_LEF) $(SLVT_LEF) $(ADDITIONAL_LEFS) \
		--gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' --tech $(KLAYOUT_TECH_FILE) \
		--out $(FINAL_GDS) > $(LOGS_DIR)/6_gds.log 2>&1 || (tail -20 $(LOGS_DIR)/6_gds.log; exit 1)
	tail -3 $(LOGS_DIR)/6_gds.log

# CHECKS
equivalence: $(CHECK_NETLIST)
	$(call run_equivalence,$(CHECK_NETLIST))

early: $(CHECK_DEF)
	signoff run signoff/dde.toml -j $(THREADS) --out $(BUILD_DIR)/early --early $(CHECK_DEF)
	signoff run signoff/dde_fast.toml -j $(THREADS) --out $(BUILD_DIR)/early_fast --early $(CHECK_DEF)

check-floorplan: $(CHECK_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(CHECK_DEF) --config flow/config.mk \
		--netlist $(SYNTH_NETLIST) --lef $(SC_LEF) $(ADDITIONAL_LEFS) $(CHECK_FLOORPLAN_ARGS)

# Each case breaks one target, in the DEF by a sed script or in settings
# that override the flow's.
FLOORPLAN_CASES_DIR = $(BUILD_DIR)/cases
check-floorplan-cases: $(CHECK_DEF)
	mkdir -p $(FLOORPLAN_CASES_DIR)
	for case in tests/cases/floorplan_*.sed; do \
	  sed -f $$case $(CHECK_DEF) > $(FLOORPLAN_CASES_DIR)/case.def; \
	  if $(PYTHON) scripts/check_floorplan.py --def $(FLOORPLAN_CASES_DIR)/case.def --config flow/config.mk \
	      --netlist $(SYNTH_NETLIST) --lef $(SC_LEF) $(ADDITIONAL_LEFS) > $(FLOORPLAN_CASES_DIR)/case.log 2>&1; then \
	    echo "$$case: passed, but must fail"; exit 1; \
	  else echo "$$case: fails as it must: $$(grep FAIL $(FLOORPLAN_CASES_DIR)/case.log | head -1)"; fi; \
	done
	for case in tests/cases/floorplan_*.mk; do \
	  if $(PYTHON) scripts/check_floorplan.py --def $(CHECK_DEF) --config flow/config.mk $$case \
	      --netlist $(SYNTH_NETLIST) --lef $(SC_LEF) $(ADDITIONAL_LEFS) > $(FLOORPLAN_CASES_DIR)/case.log 2>&1; then \
	    echo "$$case: passed, but must fail"; exit 1; \
	  else echo "$$case: fails as it must: $$(grep FAIL $(FLOORPLAN_CASES_DIR)/case.log | head -1)"; fi; \
	done

# CI
# Synthesis, floorplan, global placement, spares with the scan stitch and
# detailed placement, then the proof of the placed netlist, the early
# sign-off and the floorplan check with its bad inputs. Detailed placement
# takes seconds and gives the checks cells on rows.
ci-flow:
	$(MAKE) place
	$(MAKE) equivalence early check-floorplan check-floorplan-cases

clean-flow:
	rm -rf $(BUILD_DIR)

# HOLD BUFFERS
# The hold buffers of the final layout, or of HOLD_DB, by class of path.
HOLD_DB ?= $(FINAL_DB)
hold-classes: export HOLD_DB := $(HOLD_DB)
hold-classes:
	test -f $(HOLD_DB) || (echo "hold-classes: no database $(HOLD_DB)"; exit 1)
	$(call run_layout,scripts/hold_classes.tcl,hold_classes)
	sed -n '/^Hold buffers/,$$p' $(LOGS_DIR)/hold_classes.log | tee $(REPORTS_DIR)/hold_classes.rpt

# WORST PATHS
# The worst setup endpoints at the slow corner, by class, before and after
# the placement's repair (ideal clocks, estimated wires), after the clock
# tree (estimated wires) or on the final layout (extracted wires):
# PATHS_STAGE = spares, place, cts or final.
PATHS_STAGE ?= final
PATHS_RESULT = $(if $(filter spares,$(PATHS_STAGE)),3_2_spares,$(if $(filter place,$(PATHS_STAGE)),3_place,\
	$(if $(filter cts,$(PATHS_STAGE)),4_cts,6_final)))
worst-paths: export PATHS_DB := $(RESULTS_DIR)/$(PATHS_RESULT).odb
worst-paths: export PATHS_SPEF := $(if $(filter final,$(PATHS_STAGE)),$(RESULTS_DIR)/6_final.spef)
worst-paths: export PATHS_TREE := $(if $(filter spares place,$(PATHS_STAGE)),0,1)
worst-paths: export PATHS_COUNT := 20
worst-paths:
	test -f $(PATHS_DB) || (echo "worst-paths: no database $(PATHS_DB)"; exit 1)
	test -z "$(PATHS_SPEF)" || test -f $(PATHS_SPEF) || (echo "worst-paths: no parasitics $(PATHS_SPEF)"; exit 1)
	$(call run_layout,scripts/worst_paths.tcl,worst_paths_$(PATHS_STAGE))
	sed -n '/^Worst setup endpoints/,$$p' $(LOGS_DIR)/worst_paths_$(PATHS_STAGE).log | tee $(REPORTS_DIR)/worst_paths_$(PATHS_STAGE).rpt

# CLOCK POWER
# The clock network's power of the final layout by class, at TT with the
# activity of the last whole sign-off, against that sign-off's figure.
CLOCK_POWER_SIGNOFF ?= build/signoff/dde
clock-power: export POWER_DB := $(FINAL_DB)
clock-power: export POWER_SPEF := $(RESULTS_DIR)/6_final.spef
clock-power: export POWER_ACTIVITY := $(CLOCK_POWER_SIGNOFF)/activity/activity.tcl
clock-power: export POWER_SIGNOFF := $(CLOCK_POWER_SIGNOFF)/report.json
clock-power:
	test -f $(POWER_SPEF) || (echo "clock-power: no parasitics $(POWER_SPEF)"; exit 1)
	test -f $(POWER_ACTIVITY) || (echo "clock-power: no activity $(POWER_ACTIVITY); run the sign-off first"; exit 1)
	$(call run_layout,scripts/clock_power.tcl,clock_power)
	sed -n '/^Clock network power/,$$p' $(LOGS_DIR)/clock_power.log | tee $(REPORTS_DIR)/clock_power.rpt

include tests/tests.mk
include tests/checks.mk
include tests/bus.mk
include flow/views.mk

# PICTURE
# The routed layout for the README: SRAMs, bus stations and the clock trunk
# over dimmed wiring. PICTURE_CLOCK may name other clock buffers (globs).
PICTURE_DESIGN ?= $(FINAL_DEF)
PICTURE_OUT ?= doc/layout.png
picture: $(PICTURE_DESIGN) flow/picture.tcl $(BUS_PLAN)
	mkdir -p $(LOGS_DIR)
	PICTURE_DESIGN=$(abspath $(PICTURE_DESIGN)) PICTURE_PNG=$(abspath $(BUILD_DIR)/picture.png) \
	PICTURE_CLOCK='$(PICTURE_CLOCK)' QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -no_init -no_settings -gui -exit flow/picture.tcl > $(LOGS_DIR)/picture.log 2>&1 \
		|| (tail -5 $(LOGS_DIR)/picture.log; exit 1)
	convert $(BUILD_DIR)/picture.png -dither None -colors 32 PNG8:$(PICTURE_OUT)

# IR FEED POINTS
# Where the top's M8 straps cross the block's M7 supply pins.
feed-points: $(CHECK_DEF)
	$(PYTHON) scripts/feed_points.py --def $(CHECK_DEF) --out signoff/dde_feed_points.toml
include eco/eco.mk
