# LAYOUT PICTURE
# SRAMs teal, bus stations yellow, spare cells magenta, the top four levels
# of the clk tree red, and the wiring dim grey. Display controls and
# highlights need the GUI, which runs offscreen.
set design $::env(PICTURE_DESIGN)
set png $::env(PICTURE_PNG)
set clock_patterns {clkbuf_0_clk clkbuf_1_*_clk clkbuf_2_*_clk clkbuf_3_*_clk}
if {[info exists ::env(PICTURE_CLOCK)] && $::env(PICTURE_CLOCK) ne ""} {
  set clock_patterns $::env(PICTURE_CLOCK)
}

# DESIGN
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(SLVT_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $design
}
set block [ord::get_db_block]

# INSTANCES
# A bus station is the hierarchy level whose name matches a bus of the plan,
# and every cell below it belongs to it, as in scripts/bus_report.tcl.
source $::env(BUS_PLAN)
set any_bus "^(?:[join [lmap {bus fields} $bus_plan {dict get $fields match}] |])$"
set stations [dict create]
set station_cells {}
set clock_cells {}
set spare_cells {}
set macros {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set parts [split [string map {\\ {}} $name] .]
  for {set level 0} {$level < [llength $parts] - 1} {incr level} {
    if {[regexp $any_bus [lindex $parts $level]]} {
      dict set stations [join [lrange $parts 0 $level] .] 1
      lappend station_cells $inst
      break
    }
  }
  foreach pattern $clock_patterns {
    if {[string match $pattern $name]} {
      lappend clock_cells $inst
      break
    }
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
  if {[string match spare_* $name]} {
    lappend spare_cells $inst
  }
}
if {![llength $station_cells]} {
  error "picture: no bus station of $::env(BUS_PLAN) in $design"
}
if {![llength $clock_cells]} {
  error "picture: no clock buffer $clock_patterns in $design"
}

# HIGHLIGHTS
foreach inst $macros {
  gui::highlight_inst [$inst getName] 2
}
foreach inst $station_cells {
  gui::highlight_inst [$inst getName] 1
}
foreach inst $spare_cells {
  gui::highlight_inst [$inst getName] 3
}
set clock_nets [dict create]
foreach inst $clock_cells {
  gui::highlight_inst [$inst getName] 4
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set clock_nets [[$iterm getNet] getName] 1
    }
  }
}
foreach net [dict keys $clock_nets] {
  gui::highlight_net $net 4
}
puts "picture: [llength $macros] macros, [dict size $stations] bus stations of\
  [llength $station_cells] cells, [llength $spare_cells] spare cells,\
  [llength $clock_cells] clock buffers driving [dict size $clock_nets] nets"

# DISPLAY
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible false
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    gui::set_display_controls "Layers/[$layer getName]" color "#2a2a2a"
  }
}

# IMAGE
set die [$block getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
file delete $png
save_image -area $area -width 1400 $png
if {![file exists $png]} {
  error "picture: no image written to $png"
}
