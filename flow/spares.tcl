source flow/checks.tcl

# DESIGN
read_db $::env(RESULTS_DIR)/3_1_global.odb
source flow/libraries.tcl
source flow/constraints.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

# REGIONS
# West interface, slices 0 to 3, centre, slices 4 to 7, east interface,
# bounded by the cell banks' west edges and the magnitude banks' east edges.
proc macro_boxes_of {master} {
  global block
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box xMax]]
  }
  return [lsort -integer -index 0 $boxes]
}
set cell_banks [macro_boxes_of fakeram_256x128]
set magnitude_banks [macro_boxes_of fakeram_256x64]
if {[llength $cell_banks] != 8 || [llength $magnitude_banks] != 8} {
  error "spares: expected 8 cell banks and 8 magnitude banks"
}
set gap [ord::microns_to_dbu $::env(SLICE_GAP)]
set region_edges [list [$core xMin] \
  [lindex $cell_banks 0 0] \
  [expr {[lindex $magnitude_banks 3 1] + $gap}] \
  [lindex $cell_banks 4 0] \
  [expr {[lindex $magnitude_banks 7 1] + $gap}] \
  [$core xMax]]

# KEEP-OUTS
# SRAMs with their halo, and every bus station cell, the warp-grid
# registers among them, with a clearance around it.
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

source $::env(BUS_PLAN)
set stations {}
dict for {bus fields} $bus_plan {
  foreach stage [dict get $fields stages] {
    foreach {station place} $stage {
      lappend stations $station
    }
  }
}
set clearance [ord::microns_to_dbu $::env(SPARE_STATION_CLEARANCE)]
set station_cells 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach station $stations {
    if {$name ne $station && [string first "$station." $name] != 0} continue
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    incr station_cells
    break
  }
}
puts "spares: [llength $stations] bus stations with $station_cells cells kept clear"

# CLUSTER
# The cells of one cluster stand in two rows beside its place before
# legalization: the footprint checked against the keep-outs.
set spare_masters {}
foreach name $::env(SPARE_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  lappend spare_masters $master
}
set tie_low [$db findMaster $::env(SPARE_TIE_LOW)]
set tie_high [$db findMaster $::env(SPARE_TIE_HIGH)]
set row_height [[lindex $spare_masters 0] getHeight]
set cluster_width 0
foreach master [concat $spare_masters [list $tie_low $tie_low $tie_high]] {
  incr cluster_width [$master getWidth]
}
set footprint_x [expr {$cluster_width / 2 + [ord::microns_to_dbu 0.5]}]
set footprint_y [expr {2 * $row_height}]

proc clear_of_keep_outs {x y} {
  global keep_outs footprint_x footprint_y core
  if {$x < [$core xMin] || $y < [$core yMin] \
      || $x + $footprint_x > [$core xMax] || $y + $footprint_y > [$core yMax]} {
    return 0
  }
  foreach box $keep_outs {
    lassign $box x1 y1 x2 y2
    if {$x + $footprint_x > $x1 && $x < $x2 && $y + $footprint_y > $y1 && $y < $y2} {
      return 0
    }
  }
  return 1
}

# Offsets from a grid point, nearest first by Manhattan distance, on a
# lattice of two rows by two sites.
set step_x [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set step_y [expr {2 * $row_height}]
set search [ord::microns_to_dbu 20]
set offsets {}
for {set dx [expr {-$search}]} {$dx <= $search} {incr dx $step_x} {
  for {set dy [expr {-$search}]} {$dy <= $search} {incr dy $step_y} {
    lappend offsets [list [expr {abs($dx) + abs($dy)}] $dx $dy]
  }
}
set offsets [lsort -integer -index 0 $offsets]

# GRID CELLS
# Each region is cut into SPARE_ROWS rows and its own number of columns. A
# cluster serves the standard cells of its grid cell, so it goes to the
# place of the one cell among them whose Manhattan distance to the farthest
# is least. That distance is read from the spread of the cells along both
# diagonals, and the place is free of SRAMs by construction.
set rows $::env(SPARE_ROWS)
set row_pitch [expr {([$core yMax] - [$core yMin]) / double($rows)}]
set columns_of $::env(SPARE_COLUMNS)
proc grid_cell {x y} {
  global region_edges columns_of rows row_pitch core
  for {set region 0} {$region < 4} {incr region} {
    if {$x < [lindex $region_edges [expr {$region + 1}]]} break
  }
  set low [lindex $region_edges $region]
  set columns [lindex $columns_of $region]
  set pitch [expr {([lindex $region_edges [expr {$region + 1}]] - $low) / double($columns)}]
  set column [expr {min($columns - 1, max(0, int(($x - $low) / $pitch)))}]
  set row [expr {min($rows - 1, max(0, int(($y - [$core yMin]) / $row_pitch)))}]
  return "$region,$column,$row"
}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  lassign [$inst getLocation] x y
  lappend logic [list [grid_cell $x $y] $x $y 1]
}
# Port buffers come later and stand at the pins: they count for the
# spread, but a cluster goes to a cell's place.
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ne "SIGNAL"} continue
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  lappend logic [list [grid_cell $x $y] $x $y 0]
}
set spread [dict create]
foreach item $logic {
  lassign $item cell x y
  set sum [expr {$x + $y}]
  set difference [expr {$x - $y}]
  if {![dict exists $spread $cell]} {
    dict set spread $cell [list $sum $sum $difference $difference]
    continue
  }
  lassign [dict get $spread $cell] sum_low sum_high difference_low difference_high
  dict set spread $cell [list [expr {min($sum_low, $sum)}] [expr {max($sum_high, $sum)}] \
    [expr {min($difference_low, $difference)}] [expr {max($difference_high, $difference)}]]
}
set best [dict create]
foreach item $logic {
  lassign $item cell x y placed
  if {!$placed} continue
  lassign [dict get $spread $cell] sum_low sum_high difference_low difference_high
  set sum [expr {$x + $y}]
  set difference [expr {$x - $y}]
  set reach [expr {max($sum_high - $sum, $sum - $sum_low, $difference_high - $difference, $difference - $difference_low)}]
  if {![dict exists $best $cell] || $reach < [lindex [dict get $best $cell] 0]} {
    dict set best $cell [list $reach $x $y]
  }
}

# CLUSTER PLACES
set places {}
set placed_report {}
set region 0
foreach columns $columns_of {
  set low [lindex $region_edges $region]
  set high [lindex $region_edges [expr {$region + 1}]]
  set pitch [expr {($high - $low) / double($columns)}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set centre_x [expr {$low + ($column + 0.5) * $pitch}]
      set centre_y [expr {[$core yMin] + ($row + 0.5) * $row_pitch}]
      if {[dict exists $best "$region,$column,$row"]} {
        lassign [dict get $best "$region,$column,$row"] reach centre_x centre_y
      }
      set grid_x [expr {round($centre_x - $footprint_x / 2)}]
      set grid_y [expr {round($centre_y - $footprint_y / 2)}]
      set found {}
      foreach offset $offsets {
        lassign $offset distance dx dy
        if {[clear_of_keep_outs [expr {$grid_x + $dx}] [expr {$grid_y + $dy}]]} {
          set found [list [expr {$grid_x + $dx}] [expr {$grid_y + $dy}] $distance]
          break
        }
      }
      if {![llength $found]} {
        error "spares: no free place within 20 um of [ord::dbu_to_microns $grid_x] [ord::dbu_to_microns $grid_y]"
      }
      lappend places [list $region {*}$found]
      lappend placed_report [format "%d %d %d %.1f %.1f %.1f" $region $column $row \
        [ord::dbu_to_microns [lindex $found 0]] [ord::dbu_to_microns [lindex $found 1]] [ord::dbu_to_microns [lindex $found 2]]]
    }
  }
  incr region
}

# INSERTION
# Each cluster gets its cells, two low ties for their inputs and a high tie
# for the change to use. Gates and ties are marked do-not-touch, so that
# repair neither resizes nor removes them. The flops stay free, because the
# tree builder must take them as sinks.
set fanout $::env(SPARE_TIE_FANOUT)
set clk_net [[$block findBTerm clk] getNet]
set axi_net [[$block findBTerm s_axi_aclk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set cluster 0
set moved {}
foreach place $places {
  lassign $place region x y distance
  lappend moved [ord::dbu_to_microns $distance]
  set prefix [format "spare_%02d" $cluster]

  set tie_nets {}
  set ties {}
  foreach index {0 1} {
    set tie [odb::dbInst_create $block $tie_low ${prefix}_tie_low_$index]
    set net [odb::dbNet_create $block ${prefix}_low_$index]
    [$tie findITerm L] connect $net
    lappend tie_nets $net
    lappend ties $tie
  }
  set high [odb::dbInst_create $block $tie_high ${prefix}_tie_high]
  lappend ties $high

  set loads 0
  set flops 0
  set count [dict create]
  set cells {}
  foreach master $spare_masters {
    set kind [string tolower [lindex [split [$master getName] _] 0]]
    dict incr count $kind
    set inst [odb::dbInst_create $block $master ${prefix}_${kind}_[expr {[dict get $count $kind] - 1}]]
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      switch $pin {
        CLK {
          set axi [expr {$region == $::env(SPARE_AXI_REGION) && $flops == 1}]
          $iterm connect [expr {$axi ? $axi_net : $clk_net}]
        }
        SE { $iterm connect $scan_enable }
        SI {}
        default {
          $iterm connect [lindex $tie_nets [expr {$loads / $fanout}]]
          incr loads
        }
      }
    }
    if {[string match SDFH* [$master getName]]} {
      incr flops
    } else {
      $inst setDoNotTouch 1
    }
  }
  if {$loads > 2 * $fanout} {
    error "spares: $loads tied inputs in a cluster, more than two ties carry"
  }

  # Two rows from the cluster's place, the flops in the lower one.
  set at_x $x
  set at_y $y
  foreach inst [concat $cells $ties] {
    if {$at_x + [[$inst getMaster] getWidth] > $x + $footprint_x} {
      set at_x $x
      incr at_y $row_height
    }
    $inst setLocation $at_x $at_y
    $inst setPlacementStatus PLACED
    incr at_x [[$inst getMaster] getWidth]
  }
  foreach tie $ties {
    $tie setDoNotTouch 1
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  incr cluster
}
global_connect
puts "spares: $cluster clusters, [expr {$cluster * [llength $spare_masters]}] spare cells, largest move off a keep-out [tcl::mathfunc::max {*}$moved] um"

set report [open $::env(REPORTS_DIR)/3_2_spares.rpt w]
puts $report "region column row x y moved (um)"
puts $report [join $placed_report "\n"]
close $report

# SCAN CHAINS
source flow/scan_stitch.tcl

# CHECKS
check_constraints $::env(REPORTS_DIR)/3_2_check_setup.rpt
check_supplies 0

# OUTPUTS
write_db $::env(RESULTS_DIR)/3_2_spares.odb
write_def $::env(RESULTS_DIR)/3_2_spares.def
