source flow/checks.tcl
source flow/scan_chains.tcl

# DESIGN
read_db $::env(ECO_START_DB)
source flow/corners.tcl
source flow/tree_constraints.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# The start as DEF, for the sign-off's comparison with the final layout
write_def $::env(RESULTS_DIR)/e0_start.def

# The global router keeps the routes of the start and updates those that
# the edits touch at the end.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CTS_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -start_incremental

# START CELLS
# Every cell of the routed design is locked, so that legalization moves only
# the new cells. The statuses are given back afterwards.
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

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

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

# The database keeps the brackets of a register's name escaped, as the
# netlist of synthesis gives them. A new register's name is stored the same
# way, or the DEF takes its brackets for a bus bit.
proc new_cell {name master x y} {
  set cell_master [$::db findMaster $master]
  if {$cell_master eq "NULL"} {
    error "eco: no master $master"
  }
  set name [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
  set inst [odb::dbInst_create $::block $cell_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $inst
}

proc eco_gate {name master x y pins} {
  set inst [new_cell $name $master $x $y]
  foreach {pin net} $pins {
    attach $inst $pin [find_net $net]
  }
}

# The pins from a flop's output to the next scan input on its chain, or to
# the chain's output gate, through buffers that repair put on the way.
proc chain_path {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      return [list $iterm]
    }
    if {[string match scan_out_gate_* [$inst getName]] && $pin eq "B"} {
      return [list $iterm]
    }
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set rest [chain_path $output]
      if {[llength $rest]} {
        return [concat [list $iterm] $rest]
      }
    }
  }
  return {}
}

# Where the chain is cut for a new flop: at the first pin from which the
# way to the next scan input serves the chain alone. A buffer that also
# drives functional loads stays on its net.
proc chain_cut {net} {
  set path [chain_path $net]
  if {![llength $path]} {
    return ""
  }
  set cut [expr {[llength $path] - 1}]
  for {set index [expr {$cut - 1}]} {$index >= 0} {incr index -1} {
    set output [[[lindex $path $index] getInst] findITerm Y]
    if {[llength [[$output getNet] getITerms]] != 2} break
    set cut $index
  }
  return [lindex $path $cut]
}

# A new flop takes the clock leaf and scan enable of its neighbour, and its
# place in the chain right after it, which is its place in tree order.
proc eco_register {name master neighbour data output} {
  set beside [find_inst $neighbour]
  lassign [$beside getLocation] x y
  set inst [new_cell $name $master $x $y]
  attach $inst D [find_net $data]
  attach $inst QN [find_net $output]
  attach $inst CLK [[$beside findITerm CLK] getNet]
  attach $inst SE [[$beside findITerm SE] getNet]
  set previous [[$beside findITerm QN] getNet]
  set hop [chain_cut $previous]
  if {$hop eq ""} {
    error "eco: no scan chain after $neighbour"
  }
  attach [$hop getInst] [[$hop getMTerm] getName] [find_net $output]
  attach $inst SI $previous
}

proc eco_connect {inst pin net} {
  attach [find_inst $inst] $pin [find_net $net]
}

proc eco_remove {name} {
  set inst [find_inst $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      touch $net
      lappend nets $net
    }
  }
  lappend ::removed_cells $name
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset ::touched [$net getName]
      odb::dbNet_destroy $net
    }
  }
}

# EDITS
set new_cells {}
set removed_cells {}
source $::env(ECO_EDITS)
global_connect
puts "eco: [llength $new_cells] cells added, [llength $removed_cells] removed, [dict size $touched] nets touched"

# PLACEMENT
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_status $name]} continue
  $inst setPlacementStatus [dict get $start_status $name]
}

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
