source flow/checks.tcl
source flow/scan_chains.tcl

# DESIGN
read_db $::env(RESULTS_DIR)/5_route.odb
source flow/corners.tcl
source flow/tree_constraints.tcl

# FILL
# Every row is filled, as the DRC deck wants, with plain fillers only:
# decaps placed after routing can break spacing to the wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# CHECKS
check_tree_constraints $::env(REPORTS_DIR)/6_check_setup.rpt
check_supplies
check_macros
puts "scan: [join [lmap order [scan_chains] { llength $order }] {, }] flops in the chains"

# OUTPUTS
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULTS_DIR)/6_final.v

# REPORTS
# The timer takes the extraction through a SPEF file.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef $::env(RESULTS_DIR)/6_final.spef

# The reference pins of the port budgets are chosen again on the extracted
# timing, as the sign-off chooses them. The loads that the constraints set
# are timed right once the parasitics are read again.
source flow/tree_constraints.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set timing_report $::env(REPORTS_DIR)/6_final_timing.rpt
report_worst_slack -max > $timing_report
report_tns >> $timing_report
report_worst_slack -min >> $timing_report
report_tns -min >> $timing_report
report_clock_skew >> $timing_report
report_clock_latency >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_checks -path_delay max -group_path_count 10 >> $timing_report
report_checks -path_delay min -group_path_count 10 >> $timing_report
report_design_area >> $timing_report
lassign [slvt_share] slvt cells share
set out [open $timing_report a]
puts $out "SLVT $slvt of $cells cells ([format %.1f $share] %)"
close $out
if {$share > $::env(SLVT_MAX_SHARE)} {
  error "repair: SLVT share [format %.1f $share] % is over $::env(SLVT_MAX_SHARE) %"
}
