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

# LEGAL PLACES
# Once the final global placement stands, every station cell takes the
# nearest free site in its band, around the fixed taps and the SRAMs, and
# stays fixed for the rest of the flow, so that neither legalization nor
# the clock tree can carry a station away.
proc legalize_stations {} {
  global place_of cells_of block core_x macro_boxes half_band
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set is_station [dict create]
  foreach inst [concat {*}[dict values $cells_of]] {
    dict set is_station $inst 1
  }
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    if {[dict exists $is_station $inst]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
  }
  set rows [lsort -integer -index 0 $rows]
  set moved 0
  set worst 0
  dict for {station place} $place_of {
    set planned_x [expr {$core_x + [ord::microns_to_dbu [lindex $place 0]]}]
    foreach inst [dict get $cells_of $station] {
      set master [$inst getMaster]
      set width [$master getWidth]
      lassign [$inst getLocation] want_x want_y
      set best {}
      foreach row $rows {
        lassign $row row_y row_low row_high orient row_top
        if {$row_top - $row_y != [$master getHeight]} continue
        set low [expr {max($row_low, $planned_x - $half_band)}]
        set high [expr {min($row_high, $planned_x + $half_band) - $width}]
        if {$high < $low} continue
        set dy [expr {abs($row_y - $want_y)}]
        if {[llength $best] && $dy >= [lindex $best 0]} continue
        set start [expr {$row_low + (($low - $row_low + $site_width - 1) / $site_width) * $site_width}]
        set found {}
        for {set x $start} {$x <= $high} {incr x $site_width} {
          set free 1
          foreach span [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}] {
            lassign $span x1 x2
            if {$x < $x2 && $x + $width > $x1} {
              set free 0
              break
            }
          }
          if {$free} {
            foreach box $macro_boxes {
              lassign $box x1 y1 x2 y2
              if {$x < $x2 && $x + $width > $x1 && $row_y < $y2 && $row_top > $y1} {
                set free 0
                break
              }
            }
          }
          if {$free && (![llength $found] || abs($x - $want_x) < abs([lindex $found 0] - $want_x))} {
            set found [list $x]
          }
        }
        if {[llength $found]} {
          set best [list $dy [lindex $found 0] $row_y $orient]
        }
      }
      if {![llength $best]} {
        error "bus stations: no free site in the band of $station for [$inst getName]"
      }
      lassign $best dy x y orient
      dict lappend taken $y [list $x [expr {$x + $width}]]
      set distance [expr {abs($x - $want_x) + $dy}]
      set worst [expr {max($worst, $distance)}]
      $inst setPlacementStatus PLACED
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr moved
    }
  }
  puts "bus stations: $moved cells on legal sites in their bands, moved at most [format %.1f [ord::dbu_to_microns $worst]] um"
}
