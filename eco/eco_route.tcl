source flow/checks.tcl

# DESIGN
read_db $::env(RESULTS_DIR)/e1_edit.odb
set block [ord::get_db_block]
source flow/corners.tcl
source flow/tree_constraints.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CTS_CLOCK_LAYERS)

# DETAILED ROUTE
# Wires that the edits left stay in place. The router routes the nets that
# lost theirs, and may move a few neighbours to make room.
detailed_route -output_drc $::env(REPORTS_DIR)/e2_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
write_db $::env(RESULTS_DIR)/e2_route.odb

# TIMING OF THE EDIT
# Read on extracted wires with the port budgets chosen again, as in the main
# flow. The timer sees the extraction through a SPEF file.
proc read_extraction {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/e2_route.spef
  read_spef $::env(RESULTS_DIR)/e2_route.spef
  source flow/tree_constraints.tcl
  read_spef $::env(RESULTS_DIR)/e2_route.spef
}

proc report_slacks {title} {
  set report $::env(REPORTS_DIR)/e2_route_timing.rpt
  set out [open $report a]
  puts $out $title
  close $out
  report_worst_slack -max >> $report
  report_tns >> $report
  report_worst_slack -min >> $report
  report_tns -min >> $report
  report_checks -path_delay min -group_path_count 5 -format end >> $report
}

file delete $::env(REPORTS_DIR)/e2_route_timing.rpt
read_extraction
report_slacks "routed edit"

# HOLD AT THE EDIT
# The data pins of registers on the nets that the edit touched keep the
# main flow's hold margin. A metal-only change cannot add a delay cell, so
# a pin under the margin stops the stage here. It is then listed in
# eco/spare_hold.txt, and the mapping puts a spare delay cell in front of it.
set touched_pins {}
set file [open $::env(RESULTS_DIR)/e1_touched_nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![string match SDFH* [$master getName]]} continue
    if {[[$iterm getMTerm] getName] ni {D SI}} continue
    lappend touched_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
close $file
set touched_pins [lsort -unique $touched_pins]

set short {}
set out [open $::env(REPORTS_DIR)/e2_hold_pins.rpt w]
foreach name $touched_pins {
  set slack [get_property [get_pins $name] slack_min]
  puts $out "$name [format %.1f $slack]"
  if {$slack < $::env(ECO_HOLD_MARGIN)} {
    lappend short $name
  }
}
close $out
puts "hold: [llength $touched_pins] register data pins on touched nets, [llength $short] under the margin"
if {[llength $short]} {
  error "hold: under the margin of $::env(ECO_HOLD_MARGIN) ps: [join $short {, }]"
}

# ROUTER CHECK
set drc_report $::env(REPORTS_DIR)/e2_route_drc.rpt
drt::check_drc -output_file $drc_report
set violations [regexp -all -line {^violation type:} [read [set file [open $drc_report]]]]
close $file
puts "route: $violations violations after detailed routing"
if {$violations > 0} {
  error "route: $violations violations left, see $drc_report"
}

# CHECKS
check_tree_constraints $::env(REPORTS_DIR)/e2_check_setup.rpt
check_supplies
check_macros

# OUTPUTS
# The database takes the main flow's name for a routed design, which the
# finishing stage reads.
write_db $::env(RESULTS_DIR)/5_route.odb
