source flow/checks.tcl
source flow/scan_chains.tcl

# DESIGN
read_db $::env(ECO_START_DB)
source flow/corners.tcl
source flow/tree_constraints.tcl
set block [ord::get_db_block]

# The start as DEF, for the sign-off's comparison with the final layout
write_def $::env(RESULTS_DIR)/e0_start.def

# The global router keeps the routes of the start and updates those that
# the edits touch at the end.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CTS_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -start_incremental

# EDIT COMMANDS
# Nets whose pins change lose their wires before routing. Their names are
# kept for the route stage.
set touched [dict create]

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

proc touch {net} {
  dict set ::touched [$net getName] 1
}

# Spare gates, ties and tie nets are do-not-touch, which also bars an
# edit, so the mark is lifted for the edit and then put back.
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  set marked {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  foreach object $marked {
    $object setDoNotTouch 1
  }
}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

# A spare gate leaves its tie for the function's nets.
proc spare_gate {spare pins} {
  set inst [find_inst $spare]
  foreach {pin net} $pins {
    attach $inst $pin [find_net $net]
  }
  lappend ::taken $spare
}

# A spare flop leaves its tie for its data input. Its clock, scan enable and
# chain keep their wires, and its output stays on the chain. It keeps its
# name, so that placement and clock tree show no cell added or removed, and
# the mapping's list names the register that it stands for.
proc spare_flop {spare name data} {
  attach [find_inst $spare] D [find_net $data]
  lappend ::taken $spare
}

proc eco_connect {inst pin net} {
  attach [find_inst $inst] $pin [find_net $net]
}

# A gate that the change leaves without a load stays in place, its inputs
# on a low tie.
proc spare_tie {inst pin net} {
  attach [find_inst $inst] $pin [find_net $net]
  lappend ::tied $inst/$pin
}

# EDITS
set cells_before [llength [$block getInsts]]
set taken {}
set tied {}
source $::env(ECO_SPARE_EDITS)
global_connect
if {[llength [$block getInsts]] != $cells_before} {
  error "eco: the cell count changed from $cells_before to [llength [$block getInsts]]"
}
puts "eco: [llength $taken] spares taken, [llength $tied] inputs tied, no cell added or moved, [dict size $touched] nets touched"

# GLOBAL ROUTE
# Every net whose pins changed is routed again from its pins.
foreach name [dict keys $touched] {
  set wire [[find_net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/e1_congestion.rpt

# CHECKS
check_supplies
set lengths [lmap order [scan_chains] { llength $order }]
puts "scan: [join $lengths {, }] flops in the chains"

# OUTPUTS
write_db $::env(RESULTS_DIR)/e1_edit.odb
write_verilog $::env(RESULTS_DIR)/e1_edit.v
write_def $::env(RESULTS_DIR)/e1_edit.def
set out [open $::env(RESULTS_DIR)/e1_touched_nets.txt w]
puts $out [join [lsort [dict keys $touched]] "\n"]
close $out
