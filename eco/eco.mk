# ECO
# The frozen design is built by the main flow as it is. A change brings
# its patches to the RTL and the testbench, its design file and its sign-off
# configuration, which the steps below apply to a copy, synthesize and put
# into the routed database.
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch eco/tb.patch
ECO_DESIGN_JSON = eco/design.json
ECO_CONFIG = signoff/dde_eco.toml
ECO_RTL_FILES = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN_JSON))

.PHONY: eco-src

# The rules below are those of the main make. The copy's synthesis runs in a
# make of its own with BUILD_DIR set to the ECO's folder, which leaves them out.
ifeq ($(BUILD_DIR),build/flow)

# PATCHED COPY
eco-src: $(ECO_SRC)/patched

$(ECO_PATCHES) $(ECO_DESIGN_JSON) $(ECO_CONFIG) eco/spare_hold.txt:
	@echo "eco: no change to make, $@ is missing"; exit 1

$(ECO_SRC)/patched: $(ECO_PATCHES) $(ECO_DESIGN_JSON) $(wildcard rtl/*.sv) tb/dde_tb.sv
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  if [ -s $$patch ]; then patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; fi; \
	done
	touch $@

# THE FROZEN DATABASE
# The routed database of the base release and its netlist and DEF, built by the
# main flow. They are named by their absolute paths, so that make takes them
# as plain files and never runs the main flow's stages from here: make
# signoff builds them first.
ECO_BASE = $(abspath build/flow/results)
ECO_START_DB = $(ECO_BASE)/5_route.odb
ECO_START_NETLIST = $(ECO_BASE)/6_final.v
ECO_START_DEF = $(ECO_BASE)/6_final.def

# The DEF has the same rule in flow/views.mk.
$(ECO_START_DB) $(ECO_START_NETLIST):
	@echo "eco: no routed base layout at $@"; exit 1

ECO_FLOW = $(ECO_DIR)/flow
ECO_RESULTS = $(ECO_FLOW)/results
ECO_REPORTS = $(ECO_FLOW)/reports
ECO_SYNTH = $(ECO_RESULTS)/1_synth.v
ECO_EDITS = $(ECO_RESULTS)/e0_edits.tcl
ECO_EDIT_DB = $(ECO_RESULTS)/e1_edit.odb

.PHONY: eco-synth eco-edits eco-edit

# SYNTHESIS OF THE COPY
# The same synthesis script and settings as the frozen design. This netlist
# is the one that the proof, the ECO check and the sign-off compare the
# layout with, because its structure follows the release's own synthesis.
# The file list is given on the command line, because this make exports the
# main design's list to the make below.
eco-synth: $(ECO_SRC)/patched
	$(MAKE) --no-print-directory synth BUILD_DIR=$(ECO_FLOW) DESIGN_JSON=$(ECO_DESIGN_JSON) RTL_FILES="$(ECO_RTL_FILES)"

$(ECO_SYNTH): eco-synth ;

# SYNTHESIS FOR SPARES
# The same again with only the kinds of cell that a spare cluster holds.
# The plain flop stands for the cluster's scan flop, and the delay cell
# serves as the buffer that synthesis needs. The patch is taken from this
# netlist.
ECO_SPARE_KINDS = INVx1 NAND2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x2 HB1xp67 DFFHQNx1 TIEHIx1 TIELOx1
ECO_DONT_USE = $(shell $(PYTHON) eco/library_cells.py --except $(ECO_SPARE_KINDS) --liberty $(LIB_FILES))
ECO_SPARE_FLOW = $(ECO_DIR)/spares
ECO_SPARE_SYNTH = $(ECO_SPARE_FLOW)/results/1_synth.v

.PHONY: eco-spare-synth

eco-spare-synth: $(ECO_SRC)/patched eco/library_cells.py
	$(MAKE) --no-print-directory synth BUILD_DIR=$(ECO_SPARE_FLOW) DESIGN_JSON=$(ECO_DESIGN_JSON) RTL_FILES="$(ECO_RTL_FILES)" \
		DONT_USE_CELLS="$(ECO_DONT_USE)"

$(ECO_SPARE_SYNTH): eco-spare-synth ;

# A stage is remade when the content of its inputs changes: a file that is
# written again unchanged keeps its date.
define keep_if_same
if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# NETLIST EDITS
eco-edits: $(ECO_EDITS)

$(ECO_EDITS): $(ECO_SPARE_SYNTH) $(ECO_START_NETLIST) $(ECO_START_DEF) eco/eco_netlist.py flow/config.mk
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	$(PYTHON) eco/eco_netlist.py --layout-netlist $(ECO_START_NETLIST) --layout-def $(ECO_START_DEF) \
		--patched $(ECO_SPARE_SYNTH) --liberty $(SLOW_LIB_FILES) $(ADDITIONAL_LIBS) \
		--scan-swap $(SCAN_SWAP_CELLS) --out $@.new --report $(ECO_REPORTS)/e0_edits.rpt
	$(call keep_if_same,$@)

# SPARE MAPPING
# Each new cell takes the nearest free spare of its kind, and each new flop
# one of its clock. The pins of eco/spare_hold.txt get a spare delay cell.
ECO_SPARES = $(ECO_RESULTS)/e0_spares.tcl
ECO_TAKEN = $(ECO_RESULTS)/e0_taken.txt
ECO_CLUSTERS = $(abspath build/flow/reports/3_2_spares.rpt)

.PHONY: eco-spares

eco-spares: $(ECO_SPARES)

$(ECO_SPARES): $(ECO_EDITS) $(ECO_START_NETLIST) $(ECO_START_DEF) eco/spare_map.py eco/spare_hold.txt
	$(PYTHON) eco/spare_map.py --edits $(ECO_EDITS) --layout-netlist $(ECO_START_NETLIST) \
		--layout-def $(ECO_START_DEF) --patched $(ECO_SPARE_SYNTH) --clusters $(ECO_CLUSTERS) \
		--liberty $(SLOW_LIB_FILES) $(ADDITIONAL_LIBS) --tie-fanout $(SPARE_TIE_FANOUT) \
		--hold-pins eco/spare_hold.txt --out $@.new --taken $(ECO_TAKEN) --report $(ECO_REPORTS)/e0_spares.rpt
	$(call keep_if_same,$@)

# EDIT
eco-edit: $(ECO_EDIT_DB)

$(ECO_EDIT_DB): export ECO_START_DB := $(ECO_START_DB)
$(ECO_EDIT_DB): export ECO_SPARE_EDITS := $(ECO_SPARES)
$(ECO_EDIT_DB): $(ECO_SPARES) $(ECO_START_DB) eco/eco_edit.tcl | $(ECO_SYNTH)
	$(call run_layout_at,eco/eco_edit.tcl,e1_edit,$(ECO_FLOW))
	grep '^eco:\|^scan:' $(ECO_FLOW)/logs/e1_edit.log
	$(call eco_check,$(ECO_RESULTS)/e1_edit.v,$(ECO_RESULTS)/e1_edit.def) > $(ECO_REPORTS)/e1_check.rpt; \
	status=$$?; cat $(ECO_REPORTS)/e1_check.rpt; [ $$status -eq 0 ] || rm -f $@; exit $$status

# CHECK OF AN EDITED NETLIST
# Every endpoint of the edited layout against the patched netlist, by
# simulation of both: netlist, DEF.
define eco_check
$(PYTHON) eco/eco_netlist.py --check --layout-netlist $(1) --layout-def $(2) --patched $(ECO_SYNTH) \
	--liberty $(SLOW_LIB_FILES) $(ADDITIONAL_LIBS) --scan-swap $(SCAN_SWAP_CELLS) --taken $(ECO_TAKEN)
endef

# ROUTING
# The routed hold margin of the main flow, which the new paths keep
export ECO_HOLD_MARGIN = 5
ECO_ROUTE_DB = $(ECO_RESULTS)/5_route.odb

.PHONY: eco-route

eco-route: $(ECO_ROUTE_DB)

$(ECO_ROUTE_DB): $(ECO_EDIT_DB) eco/eco_route.tcl $(POST_DETAIL_ROUTE_TCL)
	$(call run_layout_at,eco/eco_route.tcl,e2_route,$(ECO_FLOW))
	grep '^route:' $(ECO_FLOW)/logs/e2_route.log

# FINISH
# The main flow's finishing stage: fill, checks, the final database, DEF,
# netlist and parasitics, and the timing report.
ECO_FINAL_DB = $(ECO_RESULTS)/6_final.odb
ECO_FINAL_DEF = $(ECO_RESULTS)/6_final.def
ECO_FINAL_NETLIST = $(ECO_RESULTS)/6_final.v
ECO_FINAL_GDS = $(ECO_RESULTS)/6_final.gds

.PHONY: eco-finish eco-gds eco-views eco-views-commit eco-equivalence eco

eco-finish: $(ECO_FINAL_DB)

$(ECO_FINAL_DB): $(ECO_ROUTE_DB) flow/finish.tcl flow/scan_chains.tcl
	$(call run_layout_at,flow/finish.tcl,6_finish,$(ECO_FLOW))
	grep '^scan:' $(ECO_FLOW)/logs/6_finish.log

$(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST): $(ECO_FINAL_DB) ;

# GDS
eco-gds: $(ECO_FINAL_GDS)

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF) flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py --def $(ECO_FINAL_DEF) --lef $(TECH_LEF) $(SC_LEF) $(SLVT_LEF) $(ADDITIONAL_LEFS) \
		--gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' --tech $(KLAYOUT_TECH_FILE) \
		--out $@ > $(ECO_FLOW)/logs/6_gds.log 2>&1 || (tail -20 $(ECO_FLOW)/logs/6_gds.log; exit 1)
	tail -3 $(ECO_FLOW)/logs/6_gds.log

# HAND-OFF VIEWS
# The main flow's rules on the ECO's folder. The ECO keeps its timing views
# in eco/views, beside those of the base release in views/. Its abstract is
# the base release's, which the sign-off compares with the one built here.
eco-views: $(ECO_FINAL_DB)
	$(MAKE) --no-print-directory views BUILD_DIR=$(ECO_FLOW)

eco-views-commit: eco-views
	mkdir -p eco/views
	cp $(ECO_FLOW)/views/$(DESIGN_NAME)_ss.lib $(ECO_FLOW)/views/$(DESIGN_NAME)_ff.lib eco/views/

# EQUIVALENCE
# The patched netlist of synthesis against the patched RTL's reference, in
# functional mode as for release 1.1. The sign-off's own check proves the
# routed ECO netlist against that netlist. On the routed netlist itself
# the proof finds no relation between the registers of the two designs
# and ends undecided, so it is not run here.
eco-equivalence: $(ECO_SYNTH)
	$(MAKE) --no-print-directory equivalence BUILD_DIR=$(ECO_FLOW) DESIGN_JSON=$(ECO_DESIGN_JSON) \
		RTL_FILES="$(ECO_RTL_FILES)" CHECK_NETLIST=$(abspath $(ECO_SYNTH))

# The whole ECO, from the patches to the GDS and views
eco: eco-gds eco-views

# SIGN-OFF
# The sign-off command on the ECO's configuration, then the proof and the
# project's own checks on the ECO's netlist and layout. Every step runs, and
# the target fails if any of them failed.
ECO_SIGNOFF_OUT = build/signoff/dde_eco
ECO_CHECKS_DIR = $(ECO_DIR)/checks
ECO_CHECK_NETLIST = $(abspath $(ECO_FINAL_NETLIST))
ECO_CHECK_DEF = $(abspath $(ECO_FINAL_DEF))

.PHONY: eco-signoff eco-check-cases eco-masks

# MASKS TO RE-CUT
# The GDS layers that differ from the base release's, by XOR of their
# shapes. Cells, M1 and the layers above M7 must show no difference.
ECO_BASE_LAYERS = GATE V0 M1 V7 M8 V8 M9
eco-masks: $(ECO_FINAL_GDS) $(FINAL_GDS)
	$(PYTHON) eco/mask_diff.py --before $(FINAL_GDS) --after $(ECO_FINAL_GDS) --tech $(KLAYOUT_TECH_FILE) \
		--base $(ECO_BASE_LAYERS) --threads $(THREADS) --report $(ECO_REPORTS)/masks.rpt

# Each case changes the edited netlist by a sed script, and the check must
# then fail.
ECO_CASES_DIR = $(ECO_DIR)/cases
eco-check-cases: $(ECO_EDIT_DB)
	@mkdir -p $(ECO_CASES_DIR)
	@for case in tests/cases/eco_check_*.sed; do \
	  sed -f $$case $(ECO_RESULTS)/e1_edit.v > $(ECO_CASES_DIR)/case.v; \
	  if cmp -s $(ECO_RESULTS)/e1_edit.v $(ECO_CASES_DIR)/case.v; then echo "$$case: changes nothing"; exit 1; fi; \
	  if $(call eco_check,$(ECO_CASES_DIR)/case.v,$(ECO_RESULTS)/e1_edit.def) > $(ECO_CASES_DIR)/case.log 2>&1; then \
	    echo "$$case: passed, but must fail"; exit 1; \
	  elif ! grep -q '^eco check: FAIL' $(ECO_CASES_DIR)/case.log; then \
	    tail -5 $(ECO_CASES_DIR)/case.log; echo "$$case: did not run"; exit 1; \
	  else echo "$$case: fails as it must: $$(grep -m1 '^FAIL' $(ECO_CASES_DIR)/case.log)"; fi; \
	done

eco-signoff: $(ECO_CONFIG) eco
	@status=0; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-equivalence || status=1; \
	$(MAKE) --no-print-directory eco-check-cases || status=1; \
	$(MAKE) --no-print-directory xcheck NETLIST=$(ECO_CHECK_NETLIST) CHECKS_DIR=$(ECO_CHECKS_DIR) \
		XCHECK_RTL="$(ECO_RTL_FILES)" || status=1; \
	$(MAKE) --no-print-directory scan-shift NETLIST=$(ECO_CHECK_NETLIST) CHECKS_DIR=$(ECO_CHECKS_DIR) || status=1; \
	$(MAKE) --no-print-directory slvt-share NETLIST=$(ECO_CHECK_NETLIST) || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(ECO_CHECK_DEF) SYNTH_NETLIST=$(abspath build/flow/results/1_synth.v) \
		CHECK_FLOORPLAN_ARGS="--spares-taken $(ECO_TAKEN)" || status=1; \
	$(MAKE) --no-print-directory eco-masks || status=1; \
	$(MAKE) --no-print-directory bus-report DEF=$(ECO_CHECK_DEF) BUS_DIR=$(ECO_DIR)/bus || status=1; \
	$(MAKE) --no-print-directory check-views BUILD_DIR=$(ECO_FLOW) || status=1; \
	exit $$status

endif
