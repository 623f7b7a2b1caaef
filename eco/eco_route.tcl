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
# main flow's hold margin. Paths elsewhere met hold at sign-off and are
# left as they are, so the repair is a delay cell before each such pin,
# not the general hold repair.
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
puts "hold: [llength $touched_pins] register data pins on touched nets"

set delay_cell [lindex $::env(HOLD_BUFFER_CELLS) 0]
set delays 0
for {set round 1} {$round <= 4} {incr round} {
  set short {}
  foreach name $touched_pins {
    set slack [get_property [get_pins $name] slack_min]
    if {$slack < $::env(HOLD_SLACK_MARGIN)} {
      lappend short $name
    }
  }
  puts "hold: round $round, [llength $short] touched pins under the margin"
  if {![llength $short]} break
  global_route -start_incremental
  foreach name $short {
    set iterm [$block findITerm $name]
    lassign [[$iterm getInst] getLocation] x y
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco_hold -net_name eco_hold_net
    incr delays
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_hold* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set locked {}
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/e2_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 0
  read_extraction
}
report_slacks "after $delays delay cells at the edit"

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
