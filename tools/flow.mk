export THREADS ?= 8
SIGNOFF_HOME ?= $(realpath $(dir $(realpath $(shell command -v signoff)))..)
export SIGNOFF_HOME

SYNTH_LIBS = $(LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# The netlist, the stages that guide the proof, and the reference for it.
define run_synthesis
rm -rf $(RESULTS_DIR)/1_synth_stages
mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOGS_DIR)
gatesyn --run-record $(LOGS_DIR)/1_synth.run.json tools/synth.tcl \
  $(RESULTS_DIR)/1_synth.v $(RESULTS_DIR)/1_synth_stages $(REPORTS_DIR) \
  > $(LOGS_DIR)/1_synth.log 2>&1 || (tail -20 $(LOGS_DIR)/1_synth.log; exit 1)
grep -E '^(cells|registers|area|worst slack|total negative slack)' $(REPORTS_DIR)/1_synth_results.rpt
gatesyn ref --top $(DESIGN_NAME) --threads $(THREADS) $(addprefix --lib ,$(SYNTH_LIBS)) \
  --findings $(REPORTS_DIR)/1_synth_reference_findings.rpt \
  -o $(RESULTS_DIR)/1_synth_reference.v $(RTL_FILES) \
  > $(LOGS_DIR)/1_synth_reference.log 2>&1 || (tail -20 $(LOGS_DIR)/1_synth_reference.log; exit 1)
endef

# LAYOUT
# The router's own clean-up and its repair on extracted parasitics run as
# the hook after detailed routing.
export POST_DETAIL_ROUTE_TCL = tools/post_detail_route.tcl

# A layout stage runs one script of flow/ to its end; --no-guess is left
# off, because OpenROAD's own checks in the scripts decide.
define run_layout
mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOGS_DIR)
laypnr -threads $(THREADS) -no_splash -no_init -exit $(1) \
  > $(LOGS_DIR)/$(2).log 2>&1 || (tail -30 $(LOGS_DIR)/$(2).log; exit 1)
endef

# The same in a build folder of its own, for the ECO stages, whose
# databases sit beside the main flow's.
define run_layout_at
mkdir -p $(3)/results $(3)/reports $(3)/logs
RESULTS_DIR=$(3)/results REPORTS_DIR=$(3)/reports LOGS_DIR=$(3)/logs \
  laypnr -threads $(THREADS) -no_splash -no_init -exit $(1) \
  > $(3)/logs/$(2).log 2>&1 || (tail -30 $(3)/logs/$(2).log; exit 1)
endef

# EQUIVALENCE
# The placed netlist against the RTL's reference in functional mode, where
# scan_en holds scan_out low as the RTL does. eqcheck refuses paths through
# links and inputs in its working folder, so it runs in the real folder with
# its inputs one below. Where the reference findings name values that the
# RTL leaves open (x, undriven, full_case, parallel_case), the golden's x
# may take any value; a proof under golden_x: free then never ends.
EQCHECK_DIR = $(realpath $(BUILD_DIR))/eqcheck
define run_equivalence
rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)/in
cp $(RESULTS_DIR)/1_synth_reference.v $(RESULTS_DIR)/1_synth_reference.v.boxes $(EQCHECK_DIR)/in/
cp $(1) $(EQCHECK_DIR)/in/netlist.v
cp -r $(RESULTS_DIR)/1_synth_stages $(EQCHECK_DIR)/in/stages
golden_x=$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(REPORTS_DIR)/1_synth_reference_findings.rpt \
  && echo dont_care || echo free); \
printf '%s\n' \
  "input_paths:" \
  "  - ['in/1_synth_reference.v', 'in/1_synth_reference.v.boxes']" \
  "  - ['in/netlist.v', 'in/1_synth_reference.v.boxes']" \
  "verilog_design1_top: '$(DESIGN_NAME)'" \
  "verilog_design2_top: '$(DESIGN_NAME)'" \
  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))]" \
  "mode: replace" \
  "golden_x: $$golden_x" \
  "coarse_cells: true" \
  "clock: ['clk', 's_axi_aclk']" \
  "control_rule: off" \
  "constants: {scan_en: 0}" \
  "hints: ['in/stages']" \
  "threads: $(THREADS)" \
  "budget_wall_s: $(EQCHECK_WALL)" \
  "report_json: report.json" \
  "log_file: eqcheck.log" \
  > $(EQCHECK_DIR)/job.yaml
cd $(EQCHECK_DIR) && eqcheck --config job.yaml > run.log 2>&1 || (tail -30 run.log; exit 1)
tail -5 $(EQCHECK_DIR)/run.log
endef
EQCHECK_WALL ?= 1200

empty :=
space := $(empty) $(empty)
comma := ,
