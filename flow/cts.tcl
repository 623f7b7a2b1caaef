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

proc late_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "clock: no rising arrival at $pin at the $corner corner"
  }
  return $late
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# CLOCK TREES
source flow/clock_tree.tcl
set ::clock_tree_built 1

# SCAN CHAIN ORDER
# The chains were stitched by location before the tree. Each keeps its
# flops, its ports and its two passes (east along the lower half of its
# band, west along the upper half). Within a pass the flops are put in tree
# order: by region tap, then by gate, then by leaf, each in the order in
# which the pass first meets it. Consecutive leaves are then siblings under
# one gate wherever the pass allows.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc clock_input {inst} {
  set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  return [[$inst findITerm $pin] getNet]
}

set chains [scan_chains]
set chain 0
foreach order $chains {
  set head [[[lindex $order 0] findITerm SI] getNet]
  set half [expr {[llength $order] / 2}]
  set new_order {}
  foreach pass [list [lrange $order 0 [expr {$half - 1}]] [lrange $order $half end]] {
    set first [dict create]
    set keyed {}
    set index 0
    foreach inst $pass {
      set leaf [clock_driver [[$inst findITerm CLK] getNet]]
      set gate [clock_driver [clock_input $leaf]]
      set tap [clock_driver [clock_input $gate]]
      set key {}
      foreach level [list $tap $gate $leaf] {
        if {![dict exists $first $level]} {
          dict set first $level $index
        }
        lappend key [dict get $first $level]
      }
      lappend keyed [concat $key $index [list $inst]]
      incr index
    }
    foreach level {3 2 1 0} {
      set keyed [lsort -integer -index $level $keyed]
    }
    lappend new_order {*}[lmap item $keyed { lindex $item end }]
  }

  set previous $head
  foreach inst $new_order {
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
puts "scan: chains put in tree order, [join $lengths {, }] flops, $removed cells removed"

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

# SRAM CLOCK OFFSET
# Each SRAM hangs on the root or a trunk net of the clk tree, so that hold
# into it is met by skew. A string of buffers of its own
# runs from the nearest pin of that net to the SRAM, the first beside that
# pin, so that the tree net grows by no more than a stub. The offset is
# sized at the fast corner, where hold into the SRAM is tightest, and
# bounded at the slow one, where the SRAM's typical clock-to-output must
# still cover hold at the registers it feeds. The nearest nets that arrive
# early enough are tried in turn, each with one to three more buffers than
# its distance asks, and the first whose offsets land in the window is
# kept.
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
    set share [expr {$stages ? double($stage) / $stages : 0.0}]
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

# The root and trunk nets of the clk tree.
set tree_nets {}
foreach name {clock_root clock_trunk_west clock_trunk_centre clock_trunk_east} {
  lappend tree_nets [[[$block findInst $name] findITerm Y] getNet]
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
    set least [expr {max(0, int(ceil([lindex $candidate 0] / $stage_length)) - 1)}]
    for {set stages $least} {$stages <= $least + $::env(SRAM_CLOCK_EXTRA_STAGES)} {incr stages} {
      lappend candidates [concat $candidate $stages]
    }
  }
  set tried {}
  foreach candidate $candidates {
    lassign [hang_sram $pin $candidate $index] buffers lead lead_slow
    puts "clock: [[$pin getInst] getName] on [lindex $candidate 3], [expr {[lindex $candidate 5] + 1}] buffers: [format %.1f $lead] ps (fast), [format %.1f $lead_slow] ps (slow)"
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
set tree_report [open $::env(REPORTS_DIR)/4_cts.rpt w]
set cells [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(clock_[a-z]+|axi_clock_delay|sram_clock_buffer)} [$inst getName] -> level]} continue
  dict incr cells "$level [[$inst getMaster] getName]"
}
foreach key [lsort [dict keys $cells]] {
  puts $tree_report "$key [dict get $cells $key]"
}
close $tree_report

# OUTPUTS
write_db $::env(RESULTS_DIR)/4_cts.odb
