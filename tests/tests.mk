# Model tests, unit tests and the CI entry point.

UNIT_DIR = build/unit
CELL_MODELS = tests/models/asap7_cells.sv tests/models/fakeram.sv

UNIT_FRONT = rtl/dde_clock_gate.sv rtl/dde_sram_256x32.sv rtl/dde_front.sv rtl/dde_hfilter.sv tests/unit/dde_front_tb.sv
UNIT_LANES = rtl/dde_clock_gate.sv rtl/dde_lanes_entry.sv rtl/dde_square_sum.sv rtl/dde_isqrt.sv rtl/dde_reciprocal.sv \
	rtl/dde_lanes.sv tests/unit/dde_lanes_tb.sv
UNIT_SLICE = rtl/dde_clock_gate.sv rtl/dde_sram_256x128.sv rtl/dde_sram_256x64.sv rtl/dde_slice.sv tests/unit/dde_slice_tb.sv
UNIT_GATHER = rtl/dde_clock_gate.sv rtl/dde_gather.sv tests/unit/dde_gather_tb.sv
UNIT_AXI = rtl/dde_clock_gate.sv rtl/dde_axi_regs.sv tests/unit/dde_axi_regs_tb.sv
UNIT_OUTPUT = rtl/dde_clock_gate.sv rtl/dde_output.sv tests/unit/dde_output_tb.sv
UNIT_INPUT = rtl/dde_clock_gate.sv rtl/dde_input.sv tests/unit/dde_input_tb.sv
UNIT_CELLS = rtl/dde_clock_gate.sv rtl/dde_reset_sync.sv rtl/dde_station.sv tests/unit/dde_cells_tb.sv

# One run: name, top, files, parameter and seed. A run passes when it exits
# cleanly and its last line starts with BENCH PASS.
define unit_run
	@mkdir -p $(UNIT_DIR)
	@$(SIM) $(CELL_MODELS) $(3) $(call SIM_TOP,$(2)) $(if $(4),$(call SIM_PARAM,$(4))) $(call SIM_SEED,$(5)) +seed=$(5) \
		> $(UNIT_DIR)/$(1).log 2>&1 || (tail -20 $(UNIT_DIR)/$(1).log; echo "$(1): FAIL"; exit 1)
	@tail -1 $(UNIT_DIR)/$(1).log | grep -q '^BENCH PASS' || (tail -20 $(UNIT_DIR)/$(1).log; echo "$(1): FAIL"; exit 1)
	@echo "$(1): $$(tail -1 $(UNIT_DIR)/$(1).log)"
endef

.PHONY: model-test unit-test bench-signoff fast-design ci ci-bench ci-layout signoff base-signoff fast-signoff

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

unit-test:
	$(call unit_run,front_16,dde_front_tb,$(UNIT_FRONT),LANES=16,1)
	$(call unit_run,front_8,dde_front_tb,$(UNIT_FRONT),LANES=8,2)
	$(call unit_run,lanes_16,dde_lanes_tb,$(UNIT_LANES),LANES=16,1)
	$(call unit_run,lanes_8,dde_lanes_tb,$(UNIT_LANES),LANES=8,2)
	$(call unit_run,slice_16,dde_slice_tb,$(UNIT_SLICE),LANES=16,1)
	$(call unit_run,slice_8,dde_slice_tb,$(UNIT_SLICE),LANES=8,2)
	$(call unit_run,gather_16,dde_gather_tb,$(UNIT_GATHER),LANES=16,1)
	$(call unit_run,gather_8,dde_gather_tb,$(UNIT_GATHER),LANES=8,2)
	$(call unit_run,axi_regs,dde_axi_regs_tb,$(UNIT_AXI),,1)
	$(call unit_run,output,dde_output_tb,$(UNIT_OUTPUT),,1)
	$(call unit_run,input,dde_input_tb,$(UNIT_INPUT),,1)
	$(call unit_run,cells,dde_cells_tb,$(UNIT_CELLS),,1)

# Lock, design, testbench, coverage and mutants, as the sign-off runs them.
bench-signoff:
	signoff run signoff/dde.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/bench

# The 1.32 GHz grade's lock and design file. Its bench is the same as the
# 1.188 GHz grade's at a shorter period, and runs in its whole sign-off.
fast-design:
	signoff run signoff/dde_fast.toml --only lock,design -j $(SIGNOFF_JOBS) --out build/signoff/fast_design

# The sign-off's bench part and the layout part run side by side, each in a
# make of its own: the layout keeps THREADS, so it repeats, and the sign-off
# takes the cores that are left.
CI_SIGNOFF_JOBS ?= 7

ci:
	$(MAKE) --no-print-directory -j 2 ci-bench ci-layout

ci-bench:
	$(MAKE) --no-print-directory model-test unit-test
	$(MAKE) --no-print-directory bench-signoff fast-design SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS)

ci-layout:
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory checks checks-cases bus-report

# WHOLE SIGN-OFF
# The layout from the RTL to the GDS, then the sign-off command and the
# project's own checks on the final netlist and layout, at the 1.188 GHz grade
# (dde) and at the 1.32 GHz grade (dde_fast). Every step runs, and the target
# fails if any of them failed. SIGNOFF_LEVELS = 2 signs off both grades side
# by side, each with SIGNOFF_JOBS processes; the layout keeps THREADS, so it
# repeats. SIGNOFF_ARGS passes --record or --release to the command.
SIGNOFF_OUT = build/signoff/dde
FAST_SIGNOFF_OUT = build/signoff/dde_fast
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_LEVELS ?= 1

signoff: gds views
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_LEVELS) base-signoff fast-signoff

# The checks of the layout alone run once, with the 1.188 GHz grade.
base-signoff: gds views
	@status=0; \
	signoff run signoff/dde.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory xcheck NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory scan-shift NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory slvt-share NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_STAGE=final || status=1; \
	$(MAKE) --no-print-directory bus-report DEF=$(FINAL_DEF) CLK_PERIOD= || status=1; \
	$(MAKE) --no-print-directory check-views CLK_PERIOD= || status=1; \
	exit $$status

fast-signoff: gds views
	@status=0; \
	signoff run signoff/dde_fast.toml -j $(SIGNOFF_JOBS) --out $(FAST_SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory bus-report DEF=$(FINAL_DEF) BUS_DIR=build/bus_fast || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	exit $$status
