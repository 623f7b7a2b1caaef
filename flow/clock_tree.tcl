set block [ord::get_db_block]
set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "clock: no cell $name"
  }
  return $master
}

proc pick_size {sizes count} {
  foreach {limit name} $sizes {
    if {$count <= $limit} {
      return $name
    }
  }
  return $name
}

proc register_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Items {x y payload} are halved across the longer side of their box until
# a group holds at most limit items within span (in dbu) of each other.
proc split_groups {items limit span} {
  set xs [lsort -integer [lmap item $items { lindex $item 0 }]]
  set ys [lsort -integer [lmap item $items { lindex $item 1 }]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $items] <= $limit && $width + $height <= $span} {
    return [list [lmap item $items { lindex $item 2 }]]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_groups [lrange $sorted $half end] $limit $span]]
}

proc load_items {iterms} {
  return [lmap iterm $iterms { concat [[$iterm getInst] getLocation] [list $iterm] }]
}

# Bus station cells, their gates among them, stay where they were fixed.
proc place_cell {inst x y} {
  if {[$inst getPlacementStatus] in {FIRM LOCKED}} {
    return
  }
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A clock buffer at x y, driven from input_net, driving a new net.
proc clock_buffer {master name input_net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [master_of $master] $name]
  set output [clock_net ${name}_net]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  place_cell $inst $x $y
  return $inst
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# One leaf buffer for each group of registers, below the net of a gate.
proc build_leaves {gate_net groups} {
  foreach group $groups {
    set name clock_leaf_$::leaf_count
    incr ::leaf_count
    set master [pick_size $::env(CLOCK_LEAF_SIZES) [llength $group]]
    set leaf [clock_buffer $master $name $gate_net {*}[centroid $group]]
    move_loads $group [[$leaf findITerm Y] getNet]
  }
}

# The leaf groups of some registers, split into sets of few enough leaves
# for one gate-level cell each.
proc gate_sets {loads} {
  set leaf_span [ord::microns_to_dbu $::env(CLOCK_LEAF_SPAN)]
  set leaves [split_groups [load_items $loads] $::env(CLOCK_LEAF_FANOUT) $leaf_span]
  set items [lmap leaf $leaves { concat [centroid $leaf] [list $leaf] }]
  return [split_groups $items $::env(CLOCK_GATE_FANOUT) [ord::microns_to_dbu $::env(CLOCK_GATE_SPAN)]]
}

# REGIONS
# West, slices 0 to 7, centre and east, from the banks' places. A slice
# starts at its cell bank, and its taps stand near its channel between the
# two banks.
set cell_banks {}
set magnitude_banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128"} {
    lappend cell_banks [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  } elseif {$master eq "fakeram_256x64"} {
    lappend magnitude_banks [[$inst getBBox] xMin]
  }
}
set cell_banks [lsort -integer -index 0 $cell_banks]
set magnitude_banks [lsort -integer $magnitude_banks]
if {[llength $cell_banks] != 8 || [llength $magnitude_banks] != 8} {
  error "clock: expected 8 cell banks and 8 magnitude banks"
}
set pitch [ord::microns_to_dbu $::env(SLICE_PITCH)]
set regions {}
set slice_start [lindex $cell_banks 0 0]
lappend regions [list west [$core xMin] $slice_start]
for {set slice 0} {$slice < 8} {incr slice} {
  set start [lindex $cell_banks $slice 0]
  if {$slice == 4} {
    lappend regions [list centre [lindex $regions end 2] $start]
  }
  lappend regions [list slice$slice $start [expr {$start + $pitch}]]
}
lappend regions [list east [lindex $regions end 2] [$core xMax]]

proc region_of {x} {
  set index 0
  foreach region $::regions {
    if {$x < [lindex $region 2]} {
      return $index
    }
    incr index
  }
  return [expr {[llength $::regions] - 1}]
}

# CLOCK GATES
# Each gate's registers are split by region, and a region's share into
# leaves. Every set of a few leaves gets its own copy of the gate, with the
# same enable and test enable, at the centroid of its registers.
set clock_port_net [[$block findBTerm clk] getNet]
set gates {}
set free {}
foreach iterm [register_loads $clock_port_net] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lappend free $iterm
  }
}

proc region_shares {loads} {
  set shares [dict create]
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend shares [region_of $x] $iterm
  }
  return $shares
}

# Copies of a gate for each set of leaves in each share, keyed by region
# name; returns a list of region name and gate-level cell.
proc gate_copies {gate shares} {
  set block [ord::get_db_block]
  set gated_net [[$gate findITerm GCLK] getNet]
  set first 1
  set cells {}
  dict for {region loads} $shares {
    set set_index 0
    foreach leaves [gate_sets $loads] {
      if {$first} {
        set copy $gate
        set copy_net $gated_net
        set first 0
      } else {
        set name [$gate getName]_${region}_$set_index
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set copy_net [clock_net ${name}_gclk]
        [$copy findITerm GCLK] connect $copy_net
        incr ::copies
      }
      set registers [concat {*}$leaves]
      move_loads $registers $copy_net
      place_cell $copy {*}[centroid $registers]
      build_leaves $copy_net $leaves
      if {[$copy getPlacementStatus] ni {FIRM LOCKED}} {
        $copy swapMaster [master_of [pick_size $::env(CLOCK_GATE_SIZES) [llength $leaves]]]
      }
      lappend cells $region $copy
      incr set_index
    }
  }
  return $cells
}

# One buffer at the gate level for each set of leaves of ungated registers.
proc free_cells {loads region driver_net} {
  set cells {}
  set set_index 0
  foreach leaves [gate_sets $loads] {
    set registers [concat {*}$leaves]
    set master [pick_size $::env(CLOCK_FREE_SIZES) [llength $leaves]]
    set cell [clock_buffer $master clock_free_${region}_$set_index $driver_net {*}[centroid $registers]]
    build_leaves [[$cell findITerm Y] getNet] $leaves
    lappend cells $cell
    incr set_index
  }
  return $cells
}

set ::leaf_count 0
set ::copies 0
set cells_of [dict create]
foreach gate $gates {
  set shares [dict create]
  dict for {region loads} [region_shares [register_loads [[$gate findITerm GCLK] getNet]]] {
    dict set shares [lindex $regions $region 0] $loads
  }
  foreach {region cell} [gate_copies $gate $shares] {
    dict lappend cells_of $region $cell
  }
}

# Registers on no gate get a buffer at the gate level, so that every
# register of the tree sees the same depth.
set free_of [dict create]
foreach iterm $free {
  lassign [[$iterm getInst] getLocation] x y
  dict lappend free_of [lindex $regions [region_of $x] 0] $iterm
}
dict for {region loads} $free_of {
  dict lappend cells_of $region {*}[free_cells $loads $region $clock_port_net]
}
puts "clock: [llength $gates] clk gates, $::copies copies, $::leaf_count leaves"

# TRUNK AND TAPS
# The root stands at the pin. The west trunk serves the west region and
# slices 0 to 3, the east trunk slices 4 to 7 and the east region, and the
# centre trunk the centre region, each from the middle of its taps.
proc gate_pin {cell} {
  return [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
}

set pin_box [[lindex [$clock_port_net getBTerms] 0] getBBox]
set root [clock_buffer $::env(CLOCK_ROOT_BUFFER) clock_root $clock_port_net \
  [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$core yMin]]
set root_net [[$root findITerm Y] getNet]
set tap_span [ord::microns_to_dbu $::env(CLOCK_TAP_SPAN)]
set taps {}
foreach {trunk_name first last} {west 0 4 centre 5 5 east 6 10} {
  set trunk [clock_buffer $::env(CLOCK_TRUNK_BUFFER) clock_trunk_$trunk_name $root_net 0 $middle_y]
  set trunk_net [[$trunk findITerm Y] getNet]
  set tap_places {}
  for {set index $first} {$index <= $last} {incr index} {
    set region [lindex $regions $index 0]
    if {![dict exists $cells_of $region]} {
      puts "clock: no registers in the $region region"
      continue
    }
    set cells [dict get $cells_of $region]
    set items [lmap cell $cells { concat [$cell getLocation] [list $cell] }]
    set tap_index 0
    foreach group [split_groups $items $::env(CLOCK_TAP_FANOUT) $tap_span] {
      set pins [lmap cell $group { gate_pin $cell }]
      lassign [centroid $pins] tap_x tap_y
      set name clock_tap_${region}_$tap_index
      set tap [clock_buffer $::env(CLOCK_TAP_BUFFER) $name $trunk_net $tap_x $middle_y]
      foreach pin $pins {
        $pin disconnect
        $pin connect [[$tap findITerm Y] getNet]
      }
      lappend taps $tap
      lappend tap_places $tap_x
      incr tap_index
    }
  }
  set trunk_x [expr {([tcl::mathfunc::min {*}$tap_places] + [tcl::mathfunc::max {*}$tap_places]) / 2}]
  place_cell $trunk $trunk_x $middle_y
}
puts "clock: clk tree of [llength $taps] taps"

# AXI CLOCK TREE
# The same levels below the s_axi_aclk pin, with one trunk for the slave.
set axi_net [[$block findBTerm s_axi_aclk] getNet]
set axi_cells {}
set axi_free {}
foreach iterm [register_loads $axi_net] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set loads [register_loads [[$inst findITerm GCLK] getNet]]
    foreach {region cell} [gate_copies $inst [dict create axi $loads]] {
      lappend axi_cells $cell
    }
  } else {
    lappend axi_free $iterm
  }
}
lappend axi_cells {*}[free_cells $axi_free axi $axi_net]
set pin_box [[lindex [$axi_net getBTerms] 0] getBBox]
set axi_root [clock_buffer $::env(CLOCK_ROOT_BUFFER) clock_axi_root $axi_net \
  [$core xMin] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set axi_pins [lmap cell $axi_cells { gate_pin $cell }]
set axi_trunk [clock_buffer $::env(CLOCK_TRUNK_BUFFER) clock_trunk_axi [[$axi_root findITerm Y] getNet] \
  {*}[centroid $axi_pins]]
set axi_tap [clock_buffer $::env(CLOCK_TAP_BUFFER) clock_tap_axi_0 [[$axi_trunk findITerm Y] getNet] \
  {*}[centroid $axi_pins]]
foreach pin $axi_pins {
  $pin disconnect
  $pin connect [[$axi_tap findITerm Y] getNet]
}
puts "clock: s_axi_aclk tree of [llength $axi_cells] gate-level cells, $::leaf_count leaves in all"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TAP BALANCE
# The centre taps hang on a short trunk branch and the outer taps on long
# ones. A tap whose registers are early at the slow corner takes the size
# that brings their mean arrival nearest to the mean of all taps.
proc tap_samples {tap} {
  set samples {}
  foreach gate_pin [register_loads [[$tap findITerm Y] getNet]] {
    set cell [$gate_pin getInst]
    set output [expr {[string match ICG* [[$cell getMaster] getName]] ? "GCLK" : "Y"}]
    foreach leaf_pin [register_loads [[$cell findITerm $output] getNet]] {
      set register [lindex [register_loads [[[$leaf_pin getInst] findITerm Y] getNet]] 0]
      lappend samples [[$register getInst] getName]/[[$register getMTerm] getName]
    }
  }
  set step [expr {max(1, [llength $samples] / $::env(CLOCK_BALANCE_SAMPLES))}]
  set picked {}
  for {set index 0} {$index < [llength $samples]} {incr index $step} {
    lappend picked [lindex $samples $index]
  }
  return $picked
}

proc sample_mean {samples} {
  set sum 0.0
  foreach pin $samples {
    set sum [expr {$sum + [late_arrival $pin slow]}]
  }
  return [expr {$sum / [llength $samples]}]
}

set samples_of {}
set means {}
foreach tap $taps {
  set samples [tap_samples $tap]
  lappend samples_of $samples
  lappend means [sample_mean $samples]
}
set target [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
set index 0
foreach tap $taps {
  set best {}
  if {[lindex $means $index] >= $target} {
    incr index
    continue
  }
  foreach size $::env(CLOCK_TAP_SIZES) {
    $tap swapMaster [master_of $size]
    set mean [sample_mean [lindex $samples_of $index]]
    set miss [expr {abs($mean - $target)}]
    if {![llength $best] || $miss < [lindex $best 0]} {
      set best [list $miss $size $mean]
    }
  }
  $tap swapMaster [master_of [lindex $best 1]]
  puts "clock: [$tap getName] [lindex $best 1], mean register arrival [format %.1f [lindex $best 2]] ps (slow), [format %.1f [lindex $means $index]] ps at the largest size"
  incr index
}
