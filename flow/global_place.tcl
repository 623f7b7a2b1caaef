source flow/checks.tcl

# DESIGN
read_db $::env(RESULTS_DIR)/2_floorplan.odb
source flow/libraries.tcl
source flow/constraints.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# BUS STATIONS
source flow/bus_stations.tcl
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)
legalize_stations

# CHECKS
# The scan inputs stay open until the chains are stitched with the spares,
# so the constraints are checked after that stage.
check_supplies 0
check_macros

# REPORTS
estimate_parasitics -placement
report_worst_slack -max > $::env(REPORTS_DIR)/3_1_global_timing.rpt
report_tns >> $::env(REPORTS_DIR)/3_1_global_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $::env(REPORTS_DIR)/3_1_global_timing.rpt

# OUTPUTS
write_db $::env(RESULTS_DIR)/3_1_global.odb
write_def $::env(RESULTS_DIR)/3_1_global.def
write_verilog $::env(RESULTS_DIR)/3_1_global.v

