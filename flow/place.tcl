source flow/checks.tcl

# DESIGN
read_db $::env(RESULTS_DIR)/3_2_spares.odb
source flow/libraries.tcl
source flow/constraints.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# PORT BUFFERS
buffer_ports

# DESIGN REPAIR
# Slew, capacitance and fanout, which also gives scan_en its buffer tree.
repair_design

# DETAILED PLACEMENT
detailed_placement

# TIMING REPAIR
# Setup is repaired once before the clock tree, with logic and pin order
# kept. Without it, weak adder cells left on long wires swing the placed
# slack by hundreds of picoseconds from one placement seed to the next.
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose

# SPARE CELLS
# Fixed once legal, so that later legalization keeps the clusters whole.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# CHECKS
check_constraints $::env(REPORTS_DIR)/3_check_setup.rpt
check_supplies
check_macros

# REPORTS
estimate_parasitics -placement
set timing_report $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max > $timing_report
report_tns >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} >> $timing_report
report_checks -path_delay min -group_path_count 3 >> $timing_report
report_design_area >> $timing_report

# OUTPUTS
write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v

