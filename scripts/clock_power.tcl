# The clock network's power of a final layout by class, at TT with the
# activity of a sign-off workload run. The network is what the sign-off
# counts as one: every instance with a clock on an output pin. A cell's
# internal and leakage power go to its class, and the switching power of
# the net it drives to leaf or trunk wiring.
foreach name {POWER_DB POWER_SPEF POWER_ACTIVITY SDC_FILE} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    error "clock power: $name names no file"
  }
}
if {[info exists ::env(POWER_SIGNOFF)] && $::env(POWER_SIGNOFF) ne "" && ![file isfile $::env(POWER_SIGNOFF)]} {
  error "clock power: POWER_SIGNOFF names no file"
}

# TYPICAL VIEWS
# The sign-off's power check reads the typical views of the flow's cell
# libraries, whose names differ from the slow ones' by the corner alone.
foreach lib $::env(SLOW_LIB_FILES) {
  set typical [string map {_SS_ _TT_} $lib]
  if {$typical eq $lib || ![file isfile $typical]} {
    error "clock power: no typical view beside $lib"
  }
  read_liberty $typical
}
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
}

# DESIGN
read_db $::env(POWER_DB)
read_spef $::env(POWER_SPEF)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set scene [sta::cmd_scene]

# ACTIVITY
# The activity file sets each pin through OpenSTA's inner setters, which
# the router lacks, and keeps its table in the sign-off's namespace. The
# setters are stood in for here, and the pins are then set in groups of
# equal density and duty, because every setting clears the activities.
namespace eval ::so {}
set activity_groups [dict create]
set annotated [dict create]
proc sta::set_power_pin_activity {pin density duty} {
  dict lappend ::activity_groups [list pins $density $duty] $pin
  dict set ::annotated $pin $duty
}
proc sta::set_power_input_port_activity {port density duty} {
  dict lappend ::activity_groups [list input_ports $density $duty] $port
}
source $::env(POWER_ACTIVITY)
if {![dict size $activity_groups]} {
  error "clock power: $::env(POWER_ACTIVITY) sets no activity"
}
set per_time_unit [sta::time_ui_sta 1.0]
dict for {key objects} $activity_groups {
  lassign $key kind density duty
  set_power_activity -$kind $objects -density [expr {$density * $per_time_unit}] -duty $duty
}

# CLOCK NETWORK
set network [dict create]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    dict set network [get_full_name [$pin instance]] [$pin instance]
  }
}
if {![dict size $network]} {
  error "clock power: no instance drives a clock"
}

set unset_pins {}
dict for {name inst} $network {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin net] eq "NULL"} continue
    if {![dict exists $annotated $pin]} {
      lappend unset_pins [get_full_name $pin]
    }
  }
}
if {[llength $unset_pins]} {
  error "clock power: $::env(POWER_ACTIVITY) misses [llength $unset_pins] clock network pins: [join [lrange $unset_pins 0 4] {, }]"
}

# CLASSES
proc flavour {master} {
  switch -glob $master {
    *_ASAP7_75t_SL { return SLVT }
    *_ASAP7_75t_L { return LVT }
  }
  error "clock power: $master is neither SLVT nor LVT"
}

set gate_names {}
dict for {name inst} $network {
  if {[string match ICG* [get_property $inst ref_name]]} {
    lappend gate_names $name
  }
}

# Region copies are named after their gate with the region appended.
proc cell_class {name master} {
  if {[string match ICG* $master]} {
    if {[regexp {^(.*)_(west|centre|east|slice[0-7])$} $name -> original] && $original in $::gate_names} {
      return "clock gates, region copies"
    }
    return "clock gates, original"
  }
  if {![regexp {^(BUF|INV)} $master kind]} {
    return ""
  }
  set kind [expr {$kind eq "BUF" ? "buffers" : "inverters"}]
  switch -glob $name {
    clkbuf_* { return "tree $kind [flavour $master]" }
    axi_clock_delay_* { return "s_axi_aclk delay $kind [flavour $master]" }
    sram_clock_buffer_* { return "SRAM clock strings [flavour $master]" }
  }
  return ""
}

# A leaf net reaches the clock pin of a register or an SRAM. A trunk net
# feeds the network's own cells alone.
proc net_kind {net} {
  foreach pin [get_pins -quiet -of_objects $net -filter {direction == input}] {
    if {![dict exists $::network [get_full_name [$pin instance]]]} {
      return leaf
    }
  }
  return trunk
}

proc add_to {table key values} {
  upvar 1 $table sums
  if {![dict exists $sums $key]} {
    dict set sums $key [lrepeat [llength $values] 0]
  }
  dict set sums $key [lmap sum [dict get $sums $key] value $values { expr {$sum + $value} }]
}

set cells [dict create]
foreach flavour {SLVT LVT} {
  foreach kind {buffers inverters} {
    dict set cells "tree $kind $flavour" {0 0 0}
  }
}
set wiring [dict create]
set unclassified {}
set sinks [dict create]
set by_instance 0.0
dict for {name inst} $network {
  set master [get_property $inst ref_name]
  set class [cell_class $name $master]
  if {$class eq ""} {
    lappend unclassified "$name ($master)"
    continue
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  add_to cells $class [list 1 $internal $leakage]
  set by_instance [expr {$by_instance + $total}]
  set driver [lindex [regexp -inline {^(tree|s_axi_aclk delay|SRAM clock strings|clock gates)} $class] 0]
  foreach pin [get_pins -of_objects $inst -filter {direction == output}] {
    set net [$pin net]
    if {$net eq "NULL"} continue
    set kind [net_kind $net]
    set wire [$net wire_capacitance $scene max]
    set load [expr {$wire + [$net pin_capacitance $scene max]}]
    set wire_share [expr {$load > 0 ? $wire / $load : 0.0}]
    set values [list 1 [expr {$wire_share * $switching}] [expr {(1 - $wire_share) * $switching}]]
    add_to wiring $kind $values
    add_to wiring "$kind, $driver" $values
    foreach load [get_pins -quiet -of_objects $net -filter {direction == input}] {
      set sink [$load instance]
      if {![dict exists $network [get_full_name $sink]]} {
        dict set sinks [get_full_name $sink] [list $sink $load]
      }
    }
  }
}
if {[llength $unclassified]} {
  error "clock power: [llength $unclassified] clock network instances fit no class: [join [lrange $unclassified 0 9] {, }]"
}

# CLOCK PINS OF REGISTERS AND SRAMS
# OpenSTA gives power by instance only. A sink's internal power with every
# pin but its clock pin stopped, at the same duties, is taken as that of
# its clock pin. The sign-off counts it with the registers and the SRAMs,
# not in the clock network. The stops come last, because they change the
# activities for good.
set stops [dict create]
dict for {name entry} $sinks {
  lassign $entry sink clock_pin
  foreach pin [get_pins -of_objects $sink] {
    if {$pin eq $clock_pin || [$pin net] eq "NULL"} continue
    if {![dict exists $annotated $pin]} {
      error "clock power: $::env(POWER_ACTIVITY) misses [get_full_name $pin]"
    }
    dict lappend stops [dict get $annotated $pin] $pin
  }
}
dict for {duty pins} $stops {
  set_power_activity -pins $pins -density 0 -duty $duty
}
set sink_power [dict create]
dict for {name entry} $sinks {
  lassign $entry sink clock_pin
  set kind [expr {[[[sta::sta_to_db_inst $sink] getMaster] isBlock] ? "SRAMs" : "registers"}]
  add_to sink_power $kind [list 1 [lindex [sta::instance_power $sink $scene] 0]]
}

# REPORT
proc milliwatts {watts} {
  format %8.3f [expr {$watts * 1e3}]
}
set row "%-36s %6s %8s %8s %8s"
puts "Clock network power: [file tail $::env(POWER_DB)] at TT, [file tail $::env(POWER_SPEF)], [file tail $::env(POWER_ACTIVITY)]"
puts [format $row cells count internal leakage "sum (mW)"]
set sum 0.0
foreach class [lsort [dict keys $cells]] {
  lassign [dict get $cells $class] count internal leakage
  set sum [expr {$sum + $internal + $leakage}]
  puts [format $row $class $count [milliwatts $internal] [milliwatts $leakage] \
    [milliwatts [expr {$internal + $leakage}]]]
}
puts ""
puts [format $row "wiring (switching)" nets wire pins "sum (mW)"]
foreach key [lsort [dict keys $wiring]] {
  lassign [dict get $wiring $key] count wire pins
  if {$key in {leaf trunk}} {
    set sum [expr {$sum + $wire + $pins}]
    set label "$key nets"
  } else {
    set label "  driven by[lindex [split $key ,] 1]"
  }
  puts [format $row $label $count [milliwatts $wire] [milliwatts $pins] [milliwatts [expr {$wire + $pins}]]]
}
puts ""
puts [format $row "clock network" [dict size $network] "" "" [milliwatts $sum]]
if {abs($sum - $by_instance) > 1e-9} {
  error "clock power: the classes give [milliwatts $sum] mW, the instances [milliwatts $by_instance] mW"
}

# The sign-off's own figure, where its report is given. The flow's
# extraction differs a little from the sign-off's own, hence the 1 %.
if {[info exists ::env(POWER_SIGNOFF)] && $::env(POWER_SIGNOFF) ne ""} {
  set report [open $::env(POWER_SIGNOFF)]
  set text [read $report]
  close $report
  if {![regexp {"clock_power_mw":\s*([-0-9.eE+]+)} $text -> signoff_mw]} {
    error "clock power: $::env(POWER_SIGNOFF) has no clock_power_mw"
  }
  set difference [expr {100.0 * ($sum * 1e3 - $signoff_mw) / $signoff_mw}]
  puts [format "%-36s %6s %8s %8s %8.3f" "sign-off clock network" "" "" "" $signoff_mw]
  puts [format "%-36s %6s %8s %8s %+7.2f %%" difference "" "" "" $difference]
  if {abs($difference) > 1.0} {
    error "clock power: the classes differ from the sign-off's figure by more than 1 %"
  }
}
puts ""
puts [format $row "outside: clock pins (internal)" sinks "" "" "sum (mW)"]
foreach kind [lsort [dict keys $sink_power]] {
  lassign [dict get $sink_power $kind] count internal
  puts [format $row $kind $count "" "" [milliwatts $internal]]
}
