set views $::env(VIEWS_DIR)

# DESIGN
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "views: the die does not start at the origin"
}
set width [$die xMax]
set height [$die yMax]

# NETLISTS
# Fillers and taps are physical only. They stay in the netlist with the
# supply connections and leave the logical one.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    dict incr physical [$master getName]
  }
}
if {![dict size $physical]} {
  error "views: no filler or tap cell in the layout"
}
write_verilog -include_pwr_gnd $views/$::env(DESIGN_NAME).v
write_verilog -remove_cells [dict keys $physical] $views/$::env(DESIGN_NAME)_logic.v
dict for {name count} $physical {
  puts "views: $count $name left out of $::env(DESIGN_NAME)_logic.v"
}

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views/abstract.lef
set file [open $views/abstract.lef]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
file delete $views/abstract.lef

# The writer covers every occupied layer, implants too, with one rectangle
# of the die. That leaves the top's router no access to the pins and puts
# the top's supply vias inside an obstruction, so the metal obstructions
# are rebuilt below, from M1 to the top routing layer.
set obstructed {}
set in_obs 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
    set layer [$tech findLayer $name]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      lappend obstructed $layer
    }
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  }
}
set top_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
foreach layer $obstructed {
  if {[$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
    error "views: the layout has shapes on [$layer getName], above $::env(MAX_ROUTING_LAYER)"
  }
}
set obs_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 1
      && [$layer getRoutingLevel] <= [$top_layer getRoutingLevel]} {
    lappend obs_layers $layer
  }
}

# PIN SHAPES
set holes {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply} {
        dict set supply_layers [$bterm getName] [$layer getName] 1
      }
      set pitch [$layer getPitch]
      dict lappend holes [$layer getName] [list \
        [expr {max(0, [$box xMin] - $pitch)}] [expr {max(0, [$box yMin] - $pitch)}] \
        [expr {min($width, [$box xMax] + $pitch)}] [expr {min($height, [$box yMax] + $pitch)}]]
    }
  }
}
foreach net {VDD VSS} {
  if {![dict exists $supply_layers $net]
      || [dict keys [dict get $supply_layers $net]] ne [list $::env(MAX_ROUTING_LAYER)]} {
    error "views: supply pin $net is not on $::env(MAX_ROUTING_LAYER) alone"
  }
}

# OBSTRUCTIONS
# Each layer's obstruction is the die less its pin shapes, grown by one
# pitch for access. The die is cut into vertical slabs at the edges of the
# holes, and neighbouring slabs with the same open spans are joined.
proc um {value} {
  set text [format %.3f [expr {double($value) / $::dbu}]]
  return [regsub {\.?0+$} $text ""]
}

proc cover {holes width height} {
  set xs [list 0 $width]
  foreach hole $holes {
    lappend xs [lindex $hole 0] [lindex $hole 2]
  }
  set xs [lsort -integer -unique $xs]
  set slabs {}
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set cuts {}
    foreach hole $holes {
      lassign $hole x1 y1 x2 y2
      if {$x1 <= $left && $x2 >= $right} {
        lappend cuts [list $y1 $y2]
      }
    }
    set spans {}
    set bottom 0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut y1 y2
      if {$y1 > $bottom} {
        lappend spans [list $bottom $y1]
      }
      set bottom [expr {max($bottom, $y2)}]
    }
    if {$bottom < $height} {
      lappend spans [list $bottom $height]
    }
    if {[llength $slabs] && [lindex $slabs end 2] eq $spans} {
      lset slabs end 1 $right
    } else {
      lappend slabs [list $left $right $spans]
    }
  }
  set rects {}
  foreach slab $slabs {
    lassign $slab left right spans
    foreach span $spans {
      lappend rects [list $left [lindex $span 0] $right [lindex $span 1]]
    }
  }
  return $rects
}

set obs [list "  OBS"]
foreach layer $obs_layers {
  set name [$layer getName]
  lappend obs "    LAYER $name ;"
  set layer_holes [expr {[dict exists $holes $name] ? [dict get $holes $name] : {}}]
  foreach rect [cover $layer_holes $width $height] {
    lappend obs "     RECT  [join [lmap value $rect { um $value }] { }] ;"
  }
}
lappend obs "  END"

# LEF
# The writer's own stamp gives way to the header, and its OBS section to the
# one above; the rest stands as written.
set out [open $views/$::env(DESIGN_NAME).lef w]
puts $out "# generated by make views (flow/views_abstract.tcl) from the routed layout; do not edit"
set in_obs 0
set replaced 0
foreach line $lines {
  if {[regexp {^#} $line]} continue
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
    puts $out [join $obs "\n"]
    incr replaced
    continue
  }
  if {$in_obs} {
    if {[regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    }
    continue
  }
  puts $out $line
}
close $out
if {$replaced != 1} {
  error "views: the abstract has $replaced OBS sections, expected one"
}
puts "views: [llength $obs_layers] layers obstructed, [dict size $holes] with pin openings"
