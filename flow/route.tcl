source flow/checks.tcl

# DESIGN
read_db $::env(RESULTS_DIR)/4_cts.odb
source flow/corners.tcl
source flow/tree_constraints.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CTS_CLOCK_LAYERS)

# GLOBAL ROUTE
# Without -allow_congestion any overflow stops the stage here, with the
# congestion report written.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt

# TIMING REPAIR
proc report_slacks {report title} {
  set out [open $report a]
  puts $out $title
  close $out
  report_worst_slack -max >> $report
  report_tns >> $report
  report_worst_slack -min >> $report
  report_tns -min >> $report
}

estimate_parasitics -global_routing
set timing_report $::env(REPORTS_DIR)/5_1_global_route_timing.rpt
file delete $timing_report
report_slacks $timing_report "before repair"

# Hold is left to the repair on extracted wires. The global-route estimate
# puts up to 80 ps more latency on the register tree's trunk than on the
# short SRAM clock strings, so hold repair here padded some 400 SRAM read
# paths that meet hold by over 70 ps once routed.
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_slacks $timing_report "after repair"
report_checks -path_delay max -group_path_count 5 >> $timing_report
report_checks -path_delay min -group_path_count 5 >> $timing_report
write_db $::env(RESULTS_DIR)/5_1_global_route.odb

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules and the kit no diode, so the
# check only confirms that there is nothing to repair.
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_1_antenna.rpt]
if {$antennas > 0} {
  error "antennas: $antennas violations after global route, see $::env(REPORTS_DIR)/5_1_antenna.rpt"
}

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

# ROUTED TIMING REPAIR
# Extracted wires cost hold at the fast corner a few picoseconds over the
# global route's estimate, so hold is repaired once more on them, by the
# router's own step. The port budgets count from the registers' mean clock
# arrival, which the routed wires move too: read on the clock-tree stage's
# timing, the reference pins stood 10 ps later than the sign-off's, and two
# warp-grid inputs missed hold there by 4 ps (r23). The constraints are read
# again on extracted parasitics first.
extract_parasitics -ext_model_file $::env(RCX_RULES)
source flow/tree_constraints.tcl
source $::env(POST_DETAIL_ROUTE_TCL)
set_dont_use $::env(HOLD_BUFFER_CELLS)

# ROUTER CHECK
# Any marker left stops the stage.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
drt::check_drc -output_file $drc_report
set violations [regexp -all -line {^violation type:} [read [set file [open $drc_report]]]]
close $file
puts "route: $violations violations after detailed routing"
if {$violations > 0} {
  error "route: $violations violations left, see $drc_report"
}

# CHECKS
check_tree_constraints $::env(REPORTS_DIR)/5_check_setup.rpt
check_supplies
check_macros

# OUTPUTS
write_db $::env(RESULTS_DIR)/5_route.odb
