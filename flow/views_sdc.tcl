# DESIGN
# Both corners are loaded as in the flow's last stages, so that the
# reference pins of the port budgets suit both.
read_db $::env(RESULTS_DIR)/6_final.odb
source flow/corners.tcl
read_spef -corner slow $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_ss.spef
read_spef -corner fast $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_ff.spef
source flow/views_constraints.tcl

# OUTPUT
write_sdc $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$::env(VIEWS_MODE).sdc
