# The cells of each bus station are moved from where the first global
# placement put them into a narrow band around the planned x (and to the
# planned y for the warp grid), and stay fixed while the final global
# placement places the rest around them. They keep their heights, which
# follow the wires they serve. A cell that lands on an SRAM is pushed up or
# down off it.
source $::env(BUS_PLAN)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]

# PLANNED PLACES
set place_of [dict create]
dict for {bus fields} $bus_plan {
  foreach stage [dict get $fields stages] {
    foreach {station place} $stage {
      dict set place_of $station $place
    }
  }
}

# STATION CELLS
set cells_of [dict create]
foreach inst [$block getInsts] {
  set parts [split [string map {\\ {}} [$inst getName]] .]
  for {set level 1} {$level < [llength $parts]} {incr level} {
    set prefix [join [lrange $parts 0 [expr {$level - 1}]] .]
    if {[dict exists $place_of $prefix]} {
      dict lappend cells_of $prefix $inst
      break
    }
  }
}

# MACRO BOXES
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc off_macros {x y width height} {
  global macro_boxes core
  foreach box $macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x + $width <= $x1 || $x >= $x2 || $y + $height <= $y1 || $y >= $y2} continue
    set below [expr {$y1 - $height}]
    set above $y2
    if {$below >= [$core yMin] && ($y - $below <= $above - $y || $above + $height > [$core yMax])} {
      set y $below
    } else {
      set y $above
    }
  }
  return $y
}

# MOVE AND FIX
set half_band [ord::microns_to_dbu $::env(STATION_HALF_BAND)]
dict for {station place} $place_of {
  if {![dict exists $cells_of $station]} {
    error "bus stations: no cells for $station"
  }
  set cells [dict get $cells_of $station]
  set sum_x 0
  set sum_y 0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set planned_x [expr {$core_x + [ord::microns_to_dbu [lindex $place 0]]}]
  set shift_x [expr {$planned_x - $sum_x / [llength $cells]}]
  set shift_y 0
  if {[llength $place] > 1} {
    set shift_y [expr {$core_y + [ord::microns_to_dbu [lindex $place 1]] - $sum_y / [llength $cells]}]
  }
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set x [expr {min(max($x + $shift_x, $planned_x - $half_band), $planned_x + $half_band - [$master getWidth])}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y + $shift_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set y [off_macros $x $y [$master getWidth] [$master getHeight]]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  puts "bus stations: $station, [llength $cells] cells moved by [format %+.1f [ord::dbu_to_microns $shift_x]] um"
}
