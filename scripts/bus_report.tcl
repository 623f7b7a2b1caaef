# SETTINGS
foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES ADDITIONAL_LIBS SET_RC_TCL SDC_FILE PLATFORM_DIR
    MIN_ROUTING_LAYER MAX_ROUTING_LAYER BUS_DEF BUS_PLAN BUS_TOLERANCE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "bus report: $name is not set"
  }
}
foreach path [list $::env(BUS_DEF) $::env(BUS_PLAN)] {
  if {![file readable $path]} {
    error "bus report: cannot read $path"
  }
}
source $::env(BUS_PLAN)
if {![info exists bus_plan] || [dict size $bus_plan] == 0} {
  error "bus report: $::env(BUS_PLAN) sets no bus_plan"
}

# DESIGN
# From the clock tree on the layout may hold SLVT cells, so their views are
# read wherever the settings name them.
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF)]
set libs $::env(LIB_FILES)
if {[info exists ::env(SLVT_LEF)]} {
  lappend lefs {*}$::env(SLVT_LEF)
  set libs $::env(SLOW_LIB_FILES)
}
foreach lef [concat $lefs $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(BUS_DEF)
foreach lib [concat $libs $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
source $::env(SET_RC_TCL)

# PARASITICS
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(BUS_SPEF)] && $::env(BUS_SPEF) ne ""} {
  read_spef $::env(BUS_SPEF)
  set parasitics "from $::env(BUS_SPEF)"
} elseif {$routed} {
  set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
  if {[info exists ::env(RCX_RULES)]} {
    set rules $::env(RCX_RULES)
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  set parasitics "extracted from the routing"
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# CONSTRAINTS
# A routed layout has its clock tree, so the port budgets are read against
# the registers' mean clock arrival and the clocks are propagated.
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$routed} {
  set_propagated_clock [all_clocks]
}

# The chain order through the scan inputs is no part of any bus, and the
# stitch links flops of different units, so shift paths are left out.
set scan_inputs [get_pins -quiet */SI]
if {[llength $scan_inputs]} {
  set_false_path -to $scan_inputs
}

# STATIONS IN THE LAYOUT
# A station is the hierarchy level whose name matches a bus, and every cell
# below it belongs to it. A dde_station instance shows by its clock gate.
set bus_of_name [dict create]
dict for {bus fields} $bus_plan {
  dict set bus_of_name $bus "^(?:[dict get $fields match])$"
}
set any_bus "^(?:[join [lmap {bus fields} $bus_plan {dict get $fields match}] |])$"

set members [dict create]
set found [dict create]
set gated [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set parts [split $name .]
  for {set level 0} {$level < [llength $parts] - 1} {incr level} {
    set part [lindex $parts $level]
    if {![regexp $any_bus $part]} continue
    set station [join [lrange $parts 0 $level] .]
    dict lappend members $station $inst
    dict for {bus pattern} $bus_of_name {
      if {[regexp $pattern $part]} {
        dict set found $bus $station 1
      }
    }
    break
  }
  if {[regexp {^(.*)\.data_gate\.gate$} $name -> station]} {
    dict set gated $station 1
  }
}

set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

# Mean place of the station's registers and clock gate from the west and
# south core edges, and their spread from east to west.
proc station_place {insts} {
  global core_x core_y
  set xs {}
  set ys {}
  foreach inst $insts {
    if {![[$inst getMaster] isSequential]} continue
    set box [$inst getBBox]
    lappend xs [expr {[ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $core_x}]
    lappend ys [expr {[ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] - $core_y}]
  }
  if {![llength $xs]} {
    return {}
  }
  set count [llength $xs]
  list $count [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] \
    [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
}

# Worst setup slack in ps over the paths that end in (to) or start from
# (from) the given cells, or an empty string where no timed path exists.
proc worst_slack {direction insts} {
  set objects [lmap inst $insts { sta::find_instance [$inst getName] }]
  set worst ""
  foreach path_end [find_timing_paths -$direction $objects -path_delay max \
      -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc slack_text {slack} {
  if {$slack eq ""} {
    return "no path"
  }
  format %+.1f $slack
}

# STATION TABLE
set row_format "%-16s %5s  %-28s %5s %7s %7s %13s %8s %7s %9s"
puts "Bus stations: [file tail $::env(BUS_DEF)], parasitics $parasitics"
set tolerance $::env(BUS_TOLERANCE)
puts "Places in um from the west and south core edges; offset along the bus, at most $tolerance um; slack in ps into the station."
puts [format $row_format bus stage station cells x y planned offset spread slack]

set stage_slacks [dict create]
set failures [dict create]
dict for {bus fields} $bus_plan {
  set stages [dict get $fields stages]
  set planned [dict create]
  set stage 0
  set last_present {}
  foreach stations $stages {
    incr stage
    set present {}
    foreach {station place} $stations {
      dict set planned $station 1
      set plan_text [join [lmap value $place {format %.1f $value}] ,]
      if {![dict exists $found $bus $station]} {
        puts [format $row_format $bus $stage $station - - - $plan_text - - missing]
        dict lappend failures $bus "$station missing"
        continue
      }
      lappend present $station
      set insts [dict get $members $station]
      set where [station_place $insts]
      if {![llength $where]} {
        puts [format $row_format $bus $stage $station 0 - - $plan_text - - "no cells"]
        dict lappend failures $bus "$station has no registers"
        continue
      }
      lassign $where count x y spread
      lassign $place plan_x plan_y
      if {$plan_y eq ""} {
        set offset [expr {$x - $plan_x}]
      } else {
        set offset [expr {hypot($x - $plan_x, $y - $plan_y)}]
      }
      if {abs($offset) > $tolerance} {
        dict lappend failures $bus "$station [format %.1f [expr {abs($offset)}]] um from its place"
      }
      set slack [worst_slack to $insts]
      puts [format $row_format $bus $stage $station $count [format %.1f $x] [format %.1f $y] \
        $plan_text [format %+.1f $offset] [format %.1f $spread] [slack_text $slack]]
      dict lappend stage_slacks $bus,$stage $slack
    }
    set last_present $present
  }

  # The last stage runs from the last stations to the units they feed.
  foreach station $last_present {
    dict lappend stage_slacks $bus,[expr {$stage + 1}] [worst_slack from [dict get $members $station]]
  }

  if {![dict exists $found $bus]} {
    dict set found $bus {}
  }
  foreach station [lsort [dict keys [dict get $found $bus]]] {
    if {[dict exists $planned $station]} continue
    set where [station_place [dict get $members $station]]
    lassign $where count x y spread
    puts [format $row_format $bus - $station $count [format %.1f $x] [format %.1f $y] - - [format %.1f $spread] unplanned]
    dict lappend failures $bus "$station unplanned"
  }
}

# STAGE TABLE
puts ""
puts "Stage slack in ps: the worst path into each stage's stations, and out of the last stage."
set stage_format "%-16s %8s %-20s %9s"
puts [format $stage_format bus stations stage slack]
set results {}
dict for {bus fields} $bus_plan {
  set stages [dict get $fields stages]
  set count [llength $stages]
  set planned_count [tcl::mathop::+ {*}[lmap stations $stages {expr {[llength $stations] / 2}}]]
  set found_count [dict size [dict get $found $bus]]
  set worst ""
  for {set stage 1} {$stage <= $count + 1} {incr stage} {
    set from [expr {$stage == 1 ? "source" : $stage - 1}]
    set to [expr {$stage > $count ? "destination" : $stage}]
    set slacks [expr {[dict exists $stage_slacks $bus,$stage] ? [dict get $stage_slacks $bus,$stage] : {}}]
    set stage_worst ""
    set untimed 0
    foreach slack $slacks {
      if {$slack eq ""} {
        set untimed 1
      } elseif {$stage_worst eq "" || $slack < $stage_worst} {
        set stage_worst $slack
      }
    }
    if {$untimed || $stage_worst eq ""} {
      dict lappend failures $bus "stage $stage has no timed path"
    } elseif {$stage_worst < 0} {
      dict lappend failures $bus "stage $stage misses by [format %.1f [expr {-$stage_worst}]] ps"
    }
    if {$stage_worst ne "" && ($worst eq "" || $stage_worst < $worst)} {
      set worst $stage_worst
    }
    set stations_text [expr {$stage == 1 ? "$found_count/$planned_count" : ""}]
    puts [format $stage_format $bus $stations_text "$stage ($from to $to)" [slack_text $stage_worst]]
  }
  set summary "stations $found_count/$planned_count, stages [expr {$count + 1}], worst [slack_text $worst] ps"
  if {[dict exists $failures $bus]} {
    lappend results "FAIL $bus: $summary; [join [dict get $failures $bus] {, }]"
  } else {
    lappend results "PASS $bus: $summary"
  }
}

# STATIONS OF NO BUS
set strays [lsort [lmap station [dict keys $gated] {
  if {[dict exists $members $station]} continue
  set station
}]]
if {[llength $strays]} {
  lappend results "FAIL stations of no planned bus: [join $strays {, }]"
}

# RESULT
puts ""
puts [join $results \n]
if {[llength [lsearch -all $results FAIL*]]} {
  exit 1
}
