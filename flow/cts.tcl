source flow/checks.tcl
source flow/scan_chains.tcl

# DESIGN
read_db $::env(RESULTS_DIR)/3_place.odb
read_lef -library $::env(SLVT_LEF)
source flow/corners.tcl
source flow/constraints.tcl
set_dont_use $::env(SLVT_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CTS_CLOCK_LAYERS)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own. They
# leave the clock net here and join the register tree once it stands.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend srams $pin
  $pin disconnect
}

source flow/clock_gates.tcl

# CLOCK TREES
# The tree cells are SLVT, which the repair steps below may not use
# otherwise. They take a sixth off the insertion delay, and with it a sixth
# of what the 5 % derates cost hold on unshared clock paths.
unset_dont_use [concat $::env(CTS_BUFFERS) $::env(CTS_ROOT_BUFFER) $::env(CTS_BALANCE_BUFFER) \
  $::env(SRAM_CLOCK_BUFFER)]
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW)
set ::clock_tree_built 1

proc late_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "clock: no rising arrival at $pin at the $corner corner"
  }
  return $late
}

# SCAN CHAINS IN TREE ORDER
# The chains are stitched again once the tree stands, along a depth-first
# walk of each clock's tree. The walk takes the branches of a tree cell from
# the latest clock arrival at the fast corner to the earliest, and the flops
# of a leaf from nearest to nearest. Consecutive flops then share their leaf
# or hang on sibling leaves, and a join between branches mostly captures no
# later than it launches, so that shift hold needs little padding. The clk
# walk is cut into the first chains in equal parts, and the s_axi_aclk walk
# is the last chain.
proc clock_output {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}

proc tree_walk {net} {
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops $inst
    } elseif {[string match ICG* $master] || [string match BUF* $master]} {
      set output [clock_output $inst]
      lappend branches [list [late_arrival [$inst getName]/[[$output getMTerm] getName] fast] [$output getNet]]
    }
  }
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $flops {
      lassign [$flop getLocation] x y
      set distance [expr {abs($x - [lindex $::walk_at 0]) + abs($y - [lindex $::walk_at 1])}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order $flop
    set ::walk_at [$flop getLocation]
  }
  foreach branch [lsort -real -decreasing -index 0 $branches] {
    lappend order {*}[tree_walk [lindex $branch 1]]
  }
  return $order
}

estimate_parasitics -placement
set old_chains [scan_chains]
set heads [lmap order $old_chains { [[lindex $order 0] findITerm SI] getNet }]
set walks {}
foreach clock {clk s_axi_aclk} {
  set ::walk_at [[$block findBTerm $clock] getBBox]
  set ::walk_at [list [$::walk_at xMin] [$::walk_at yMin]]
  lappend walks [tree_walk [[$block findBTerm $clock] getNet]]
}
lassign $walks core_walk axi_walk
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set flop_count [expr {[llength $core_walk] + [llength $axi_walk]}]
if {$flop_count != [llength [concat {*}$old_chains]]} {
  error "scan: the tree walks reach $flop_count of [llength [concat {*}$old_chains]] scan flops"
}
set new_chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_walk] / $core_chains}]
  set last [expr {($chain + 1) * [llength $core_walk] / $core_chains - 1}]
  lappend new_chains [lrange $core_walk $first $last]
}
lappend new_chains $axi_walk

set chain 0
foreach order $new_chains {
  set previous [lindex $heads $chain]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set gate_input [[$block findInst scan_out_gate_$chain] findITerm B]
  $gate_input disconnect
  $gate_input connect $previous
  incr chain
}

# Buffers, inverters and stitch nets that now drive nothing are removed.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]] || [llength [$output getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set found 1
  }
}
foreach net [$block getNets] {
  if {![string match scan_chain_* [$net getName]] || [llength [$net getITerms]] > 1} continue
  odb::dbNet_destroy $net
}

set lengths [lmap order [scan_chains] { llength $order }]
puts "scan: chains stitched in tree order, [join $lengths {, }] flops, $removed cells removed"

estimate_parasitics -placement

# LOCKUP LATCHES
# Where a chain passes to another leaf and the shift path misses hold by
# more than a few hold buffers would mend, the skew between the leaves is
# the cause. A latch on the launching leaf, open while that clock is low,
# passes the data half a cycle late, so hold no longer depends on the skew.
set lockup_master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)]
set lockups 0
set joins 0
foreach order [scan_chains] {
  set previous {}
  foreach inst $order {
    set launch $previous
    set previous $inst
    if {$launch eq ""} continue
    set launch_clock [[$launch findITerm CLK] getNet]
    if {$launch_clock eq [[$inst findITerm CLK] getNet]} continue
    incr joins
    set slack [get_property [get_pins [$inst getName]/SI] slack_min]
    if {$slack >= $::env(SCAN_LOCKUP_SLACK)} continue
    set scan_input [$inst findITerm SI]
    set chain_net [$scan_input getNet]
    set latch [odb::dbInst_create $block $lockup_master scan_lockup_$lockups]
    set latch_output [odb::dbNet_create $block scan_lockup_net_$lockups]
    $scan_input disconnect
    $scan_input connect $latch_output
    [$latch findITerm Q] connect $latch_output
    [$latch findITerm D] connect $chain_net
    [$latch findITerm CLK] connect $launch_clock
    $latch setLocation {*}[$launch getLocation]
    $latch setPlacementStatus PLACED
    incr lockups
  }
}
puts "scan: $lockups lockup latches at $joins joins between clock leaves"
detailed_placement
estimate_parasitics -placement

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# SRAM CLOCK OFFSET
# Each SRAM hangs on an early net of the clk tree, ahead of every clock
# gate, so that hold into it is met by skew. A string of buffers of its own
# runs from the nearest pin of that net to the SRAM, the first beside that
# pin, so that the tree net grows by no more than a stub. The offset is
# sized at the fast corner, where hold into the SRAM is tightest, and
# bounded at the slow one, where the SRAM's typical clock-to-output must
# still cover hold at the registers it feeds. The nearest nets that arrive
# early enough are tried in turn, and the first whose offsets land in the
# window is kept.
proc nearest_pin {net x y} {
  set best {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [pin_location $iterm] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $pin_x $pin_y [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $best
}

proc hang_sram {pin candidate index} {
  lassign $candidate distance x y tap net stages
  $pin connect $net
  lassign [pin_location $pin] pin_x pin_y
  set name [[$pin getInst] getName]/clk
  set load $name
  set buffers {}
  for {set stage $stages} {$stage >= 0} {incr stage -1} {
    set share [expr {double($stage) / $stages}]
    set buffer_x [expr {round($x + $share * ($pin_x - $x))}]
    set buffer_y [expr {round($y + $share * ($pin_y - $y))}]
    set buffer [insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins [list $load] \
      -location [list [ord::dbu_to_microns $buffer_x] [ord::dbu_to_microns $buffer_y]] \
      -buffer_name sram_clock_buffer_${index}_$stage -net_name sram_clock_${index}_$stage]
    lappend buffers [get_full_name $buffer]
    set load [get_full_name $buffer]/A
  }
  estimate_parasitics -placement
  return [list $buffers [expr {$::register_mean - [late_arrival $name fast]}] \
    [expr {$::register_mean_slow - [late_arrival $name slow]}]]
}

# Tree nets whose way back to the clk port passes buffers alone.
set clock_port [$block findBTerm clk]
set tree_buffers [concat $::env(CTS_BUFFERS) $::env(CTS_ROOT_BUFFER)]
set tree_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $tree_buffers} continue
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL" && [$net getBTerms] eq ""} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [[$driver getMaster] getName] ni $tree_buffers} {
      set net NULL
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$net eq "NULL" || [lindex [$net getBTerms] 0] ne $clock_port} continue
  lappend tree_nets [[$inst findITerm Y] getNet]
}
set register_mean [mean_clock_arrival clk fast]
set register_mean_slow [mean_clock_arrival clk slow]
set slow_limit $::env(SRAM_CLOCK_OFFSET_SLOW_MAX)
set offset $::env(SRAM_CLOCK_OFFSET)
set offset_high [expr {$offset + $::env(SRAM_CLOCK_OFFSET_RANGE)}]
set stage_length [ord::microns_to_dbu $::env(SRAM_CLOCK_STAGE_LENGTH)]
set stage_delay $::env(SRAM_CLOCK_STAGE_DELAY)
set index 0
foreach pin $srams {
  lassign [pin_location $pin] pin_x pin_y
  set nearest {}
  foreach net $tree_nets {
    lappend nearest [concat [nearest_pin $net $pin_x $pin_y] $net]
  }
  set candidates {}
  foreach candidate [lsort -integer -index 0 $nearest] {
    set stages [expr {max(1, int(ceil([lindex $candidate 0] / $stage_length)))}]
    set lead [expr {$register_mean - [late_arrival [lindex $candidate 3] fast] - ($stages + 1) * $stage_delay}]
    if {$lead < $offset - $stage_delay || $lead > $offset_high} continue
    lappend candidates [concat $candidate $stages]
    if {[llength $candidates] == 12} break
  }
  if {![llength $candidates]} {
    error "clock: no clk tree net arrives early enough for [[$pin getInst] getName]"
  }
  set tried {}
  foreach candidate $candidates {
    lassign [hang_sram $pin $candidate $index] buffers lead lead_slow
    if {$lead >= $offset && $lead <= $offset_high && $lead_slow <= $slow_limit} {
      set tried {}
      break
    }
    set miss [expr {max(0, $offset - $lead, $lead - $offset_high, $lead_slow - $slow_limit)}]
    lappend tried [list $miss $candidate]
    remove_buffers $buffers
    $pin disconnect
  }
  if {[llength $tried]} {
    set candidate [lindex [lsort -real -index 0 $tried] 0 1]
    lassign [hang_sram $pin $candidate $index] buffers lead lead_slow
    puts "clock: [[$pin getInst] getName] takes the nearest offset"
  }
  puts "clock: [[$pin getInst] getName] leads the registers by [format %.1f $lead] ps (fast) and [format %.1f $lead_slow] ps (slow), [llength $buffers] buffers"
  incr index
}

# AXI CLOCK BALANCE
# The two clocks are timed as a synchronous pair, so the small s_axi_aclk
# tree is delayed at its root to the insertion of the clk tree. Hold across
# the pair then needs no padding.
set axi_net [[$block findBTerm s_axi_aclk] getNet]
lassign [pin_location [lindex [$axi_net getITerms] 0]] root_x root_y
set stages 0
while {[mean_clock_arrival s_axi_aclk fast] < [mean_clock_arrival clk fast] - $::env(CTS_BALANCE_STEP)} {
  insert_buffer -buffer_cell $::env(CTS_BALANCE_BUFFER) -net [$axi_net getName] \
    -location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]] \
    -buffer_name axi_clock_delay_$stages -net_name axi_clock_delay_$stages
  estimate_parasitics -placement
  incr stages
  if {$stages > 40} {
    error "clock: s_axi_aclk does not reach the clk insertion in 40 stages"
  }
}
puts "clock: s_axi_aclk delayed by $stages stages"
detailed_placement

# CONSTRAINTS
source flow/tree_constraints.tcl
estimate_parasitics -placement

proc clock_figures {report slvt cells share} {
  set out [open $report a]
  puts $out "SLVT $slvt of $cells cells ([format %.1f $share] %)"
  foreach corner {slow fast} {
    foreach clock {clk s_axi_aclk} {
      puts $out "$corner $clock mean register arrival [format %.1f [mean_clock_arrival $clock $corner]] ps"
    }
    set mean [mean_clock_arrival clk $corner]
    set offsets {}
    foreach pin $::srams {
      set name [[$pin getInst] getName]/clk
      lappend offsets [expr {$mean - [late_arrival $name $corner]}]
    }
    set offsets [lsort -real $offsets]
    puts $out "$corner SRAM clock offset [format %.1f [lindex $offsets 0]] to [format %.1f [lindex $offsets end]] ps"
  }
  close $out
}

# TIMING REPAIR
# Setup first with LVT cells alone, then hold at both corners with a margin.
# SLVT is freed only if setup still misses.
repair_design
repair_timing -setup -skip_pin_swap
if {[worst_slack -max] < 0} {
  unset_dont_use $::env(SLVT_CELLS)
  set_dont_use $::env(DONT_USE_CELLS)
  repair_timing -setup -skip_pin_swap
}
unset_dont_use $::env(HOLD_BUFFER_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_dont_use $::env(HOLD_BUFFER_CELLS)
detailed_placement
optimize_mirroring
check_placement -verbose

lassign [slvt_share] slvt cells share
puts "repair: $slvt of $cells cells are SLVT ([format %.1f $share] %)"
if {$share > $::env(SLVT_MAX_SHARE)} {
  error "repair: SLVT share [format %.1f $share] % is over $::env(SLVT_MAX_SHARE) %"
}

# CHECKS
check_tree_constraints $::env(REPORTS_DIR)/4_check_setup.rpt
check_supplies
check_macros

# REPORTS
estimate_parasitics -placement
set timing_report $::env(REPORTS_DIR)/4_cts_timing.rpt
report_worst_slack -max > $timing_report
report_tns >> $timing_report
report_worst_slack -min >> $timing_report
report_tns -min >> $timing_report
clock_figures $timing_report $slvt $cells $share
report_clock_skew >> $timing_report
report_clock_latency >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} >> $timing_report
report_checks -path_delay min -group_path_count 10 >> $timing_report
report_design_area >> $timing_report
report_cts -out_file $::env(REPORTS_DIR)/4_cts.rpt

# OUTPUTS
write_db $::env(RESULTS_DIR)/4_cts.odb
