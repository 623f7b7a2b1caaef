# HAND-OFF VIEWS
export VIEWS_DIR = $(BUILD_DIR)/views
# The flat timing of each grade has a folder of its own: CLK_PERIOD empty
# is the 1.188 GHz grade.
export VIEWS_CHECK_DIR = $(VIEWS_DIR)/check_$(or $(CLK_PERIOD),842)

# The routed database and DEF are named by their absolute paths, so that make
# takes them as plain files and never runs the layout stages for the views.
# Under make -j, finish the layout before asking for the views.
VIEWS_DB = $(abspath $(FINAL_DB))
VIEWS_DEF = $(abspath $(FINAL_DEF))

$(VIEWS_DB) $(VIEWS_DEF):
	@echo "views: no routed layout $@"; exit 1

VIEW_LEF = $(VIEWS_DIR)/$(DESIGN_NAME).lef
VIEW_LIBS = $(VIEWS_DIR)/$(DESIGN_NAME)_ss.lib $(VIEWS_DIR)/$(DESIGN_NAME)_ff.lib
VIEW_NETLISTS = $(VIEWS_DIR)/$(DESIGN_NAME).v $(VIEWS_DIR)/$(DESIGN_NAME)_logic.v
VIEW_SPEFS = $(VIEWS_DIR)/$(DESIGN_NAME)_ss.spef $(VIEWS_DIR)/$(DESIGN_NAME)_ff.spef
VIEW_SDCS = $(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc $(VIEWS_DIR)/$(DESIGN_NAME)_shift.sdc \
	$(VIEWS_DIR)/$(DESIGN_NAME)_fast_func.sdc $(VIEWS_DIR)/$(DESIGN_NAME)_fast_shift.sdc

# The models are timed from the func constraints without their driving
# cells, which the timer would otherwise count into every arc.
MODEL_SDC = $(VIEWS_DIR)/model/func.sdc

# Layers that the abstract obstructs, and those left to the top's grid
VIEWS_OBS_LAYERS = M1 M2 M3 M4 M5 M6 M7
VIEWS_FREE_LAYERS = M8 M9

.PHONY: views views-commit check-views check-views-cases pin-table

views: $(VIEW_LEF) $(VIEW_LIBS) $(VIEW_NETLISTS) $(VIEW_SPEFS) $(VIEW_SDCS)

views-commit: $(VIEW_LEF) $(VIEW_LIBS) $(VIEW_SDCS)
	mkdir -p views
	cp $(VIEW_LEF) $(VIEW_LIBS) $(VIEW_SDCS) views/

# ABSTRACT AND NETLISTS
$(VIEW_LEF) $(VIEW_NETLISTS) &: $(VIEWS_DB) flow/views_abstract.tcl flow/config.mk
	mkdir -p $(VIEWS_DIR)
	$(call run_layout,flow/views_abstract.tcl,views_abstract)
	grep '^views:' $(LOGS_DIR)/views_abstract.log

# TIMING MODELS
$(MODEL_SDC): constraints/func.sdc
	mkdir -p $(dir $@)
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@
	! grep -n 'set_driving_cell' $@

$(VIEWS_DIR)/$(DESIGN_NAME)_ss.lib: export VIEWS_CORNER = slow
$(VIEWS_DIR)/$(DESIGN_NAME)_ff.lib: export VIEWS_CORNER = fast
$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: export SDC_FILE = $(MODEL_SDC)
$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(VIEWS_DB) $(MODEL_SDC) flow/views_timing.tcl flow/views_constraints.tcl flow/config.mk
	$(call run_layout,flow/views_timing.tcl,views_$*)
	grep '^worst slack' $(LOGS_DIR)/views_$*.log

$(VIEWS_DIR)/$(DESIGN_NAME)_%.spef: $(VIEWS_DIR)/$(DESIGN_NAME)_%.lib ;

# CONSTRAINTS
# Each mode of each grade as read on the routed design, written out as plain
# SDC: dde_MODE.sdc at 1.188 GHz and dde_fast_MODE.sdc at 1.32 GHz. The
# sessions of the models write the SPEF files that these read, ahead of the
# models themselves, so the rules depend on the models.
$(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc $(VIEWS_DIR)/$(DESIGN_NAME)_fast_func.sdc: export VIEWS_MODE = func
$(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc $(VIEWS_DIR)/$(DESIGN_NAME)_fast_func.sdc: export SDC_FILE = constraints/func.sdc
$(VIEWS_DIR)/$(DESIGN_NAME)_shift.sdc $(VIEWS_DIR)/$(DESIGN_NAME)_fast_shift.sdc: export VIEWS_MODE = shift
$(VIEWS_DIR)/$(DESIGN_NAME)_shift.sdc $(VIEWS_DIR)/$(DESIGN_NAME)_fast_shift.sdc: export SDC_FILE = constraints/shift.sdc
$(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc $(VIEWS_DIR)/$(DESIGN_NAME)_shift.sdc: export CLK_PERIOD =
$(VIEWS_DIR)/$(DESIGN_NAME)_fast_func.sdc $(VIEWS_DIR)/$(DESIGN_NAME)_fast_shift.sdc: export CLK_PERIOD = 758
$(VIEW_SDCS): export VIEWS_SDC = $@
$(VIEW_SDCS): $(VIEWS_DB) $(VIEW_LIBS) constraints/func.sdc constraints/shift.sdc flow/views_sdc.tcl \
		flow/views_constraints.tcl flow/corners.tcl
	mkdir -p $(VIEWS_DIR)
	$(call run_layout,flow/views_sdc.tcl,views_$(basename $(notdir $@)))

# CHECK
# Flat timing of the routed block at each corner, in sessions of its own
VIEWS_FLAT = $(VIEWS_CHECK_DIR)/flat_ss.json $(VIEWS_CHECK_DIR)/flat_ff.json

$(VIEWS_CHECK_DIR)/flat_ss.json: export VIEWS_CORNER = slow
$(VIEWS_CHECK_DIR)/flat_ff.json: export VIEWS_CORNER = fast
$(VIEWS_CHECK_DIR)/flat_%.json: export SDC_FILE = $(MODEL_SDC)
$(VIEWS_CHECK_DIR)/flat_%.json: $(VIEWS_DB) $(MODEL_SDC) flow/views_flat.tcl flow/views_constraints.tcl flow/config.mk
	mkdir -p $(VIEWS_CHECK_DIR)
	$(call run_layout,flow/views_flat.tcl,views_flat_$*)

VIEWS_CHECK = $(PYTHON) scripts/check_views.py check --def $(VIEWS_DEF) \
	--obstructed $(VIEWS_OBS_LAYERS) --free $(VIEWS_FREE_LAYERS) --supply-layer $(MAX_ROUTING_LAYER) \
	--flat-dir $(VIEWS_CHECK_DIR)

check-views: $(VIEW_LEF) $(VIEW_LIBS) $(VIEWS_FLAT) $(VIEWS_DEF)
	$(VIEWS_CHECK) --lef $(VIEW_LEF) --lib ss=$(VIEWS_DIR)/$(DESIGN_NAME)_ss.lib --lib ff=$(VIEWS_DIR)/$(DESIGN_NAME)_ff.lib

# Each case breaks one copy of a view: the LEF (views_lef_*), or the slow or
# fast model (views_ss_*, views_ff_*), by a sed or awk script.
VIEWS_CASES_DIR = $(VIEWS_CHECK_DIR)/cases

check-views-cases: $(VIEW_LEF) $(VIEW_LIBS) $(VIEWS_FLAT) $(VIEWS_DEF)
	@mkdir -p $(VIEWS_CASES_DIR)
	@for case in tests/cases/views_*; do \
	  name=$$(basename $$case); kind=$${name#views_}; kind=$${kind%%_*}; \
	  case $$kind in \
	    lef) view=$(VIEW_LEF) ;; \
	    ss|ff) view=$(VIEWS_DIR)/$(DESIGN_NAME)_$$kind.lib ;; \
	    *) echo "$$case: names no view"; exit 1 ;; \
	  esac; \
	  copy=$(VIEWS_CASES_DIR)/$$name.$${view##*.}; \
	  case $$case in \
	    *.sed) sed -f $$case $$view > $$copy ;; \
	    *.awk) awk -f $$case $$view > $$copy ;; \
	    *) echo "$$case: neither sed nor awk"; exit 1 ;; \
	  esac || exit 1; \
	  if cmp -s $$view $$copy; then echo "$$case: changes nothing"; exit 1; fi; \
	  lef=$(VIEW_LEF); ss=$(VIEWS_DIR)/$(DESIGN_NAME)_ss.lib; ff=$(VIEWS_DIR)/$(DESIGN_NAME)_ff.lib; \
	  case $$kind in lef) lef=$$copy ;; ss) ss=$$copy ;; ff) ff=$$copy ;; esac; \
	  if $(VIEWS_CHECK) --lef $$lef --lib ss=$$ss --lib ff=$$ff > $(VIEWS_CASES_DIR)/$$name.log 2>&1; then \
	    echo "$$case: passed, but must fail"; exit 1; \
	  elif ! grep -q '^FAIL' $(VIEWS_CASES_DIR)/$$name.log; then \
	    tail -5 $(VIEWS_CASES_DIR)/$$name.log; echo "$$case: did not run"; exit 1; \
	  else \
	    echo "$$case: fails as it must: $$(grep -m1 '^FAIL' $(VIEWS_CASES_DIR)/$$name.log)"; \
	  fi; \
	done

# PIN TABLE
pin-table: $(VIEWS_DEF)
	$(PYTHON) scripts/check_views.py table --def $(VIEWS_DEF) --out doc/pins.rst
