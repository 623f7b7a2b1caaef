# The worst setup endpoints of a layout at the slow corner, one path each,
# with the class of path: clk and s_axi_aclk crossing, scan, port, clock-gate
# enable, SRAM read data, SRAM input, bus hop, lane arithmetic, or other.
# Before the tree the clocks are ideal, and without parasitics the wires are
# estimated from placement.
read_db $::env(PATHS_DB)
source flow/corners.tcl
if {$::env(PATHS_TREE)} {
  source flow/tree_constraints.tcl
} else {
  source flow/constraints.tcl
}
if {$::env(PATHS_SPEF) ne ""} {
  read_spef $::env(PATHS_SPEF)
} else {
  estimate_parasitics -placement
}
set count $::env(PATHS_COUNT)
source $::env(BUS_PLAN)
source scripts/clock_query.tcl
set block [ord::get_db_block]
set station_pattern "(^|\\.)([join [lmap {bus fields} $bus_plan {dict get $fields match}] |])\\."

proc path_class {start end start_clock end_clock} {
  global station_pattern block
  if {$start_clock ne $end_clock && $start_clock ne "" && $end_clock ne ""} {
    return "clk and s_axi_aclk crossing"
  }
  if {[regexp {^(scan_|test_mode)} $start] || [regexp {/(SI|SE)$} $end]} {
    return "scan"
  }
  if {[string first / $start] < 0 || [string first / $end] < 0} {
    return "port"
  }
  if {[regexp {^(.*)/ENA$} $end -> name]} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst ne "NULL" && [string match ICG* [[$inst getMaster] getName]]} {
      return "clock-gate enable"
    }
  }
  if {[regexp {u_macro/|\.macro/} $start]} {
    return "SRAM read data"
  }
  if {[regexp {u_macro/|\.macro/} $end]} {
    return "SRAM input"
  }
  if {[regexp $station_pattern $start] || [regexp $station_pattern $end]} {
    return "bus hop"
  }
  if {[string match u_lanes.* $end]} {
    return "lane arithmetic"
  }
  return "other"
}

# The clock port of a register pin, or nothing for a port or an SRAM.
proc register_clock {pin} {
  global block
  if {![regexp {^(.*)/[^/]+$} $pin -> name]} {
    return ""
  }
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    return ""
  }
  return [clock_root [$inst findITerm CLK]]
}

# ROWS
set rows {}
foreach path_end [find_timing_paths -path_delay max -scene slow -group_path_count 30000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set start [get_full_name [$path_end startpoint]]
  set end [get_full_name [$path_end endpoint]]
  set class [path_class $start $end [register_clock $start] [register_clock $end]]
  lappend rows [list [sta::time_sta_ui [$path_end slack]] $class $end $start]
}
if {![llength $rows]} {
  error "worst paths: no timed path"
}
set rows [lsort -real -index 0 $rows]

set row_format "%+8.1f  %-28s %-56s %s"
puts "Worst setup endpoints: [file tail $::env(PATHS_DB)], slow corner, [llength $rows] endpoints read"
puts [format "%-9s %-28s %-56s %s" slack class endpoint startpoint]
foreach row [lrange $rows 0 [expr {$count - 1}]] {
  puts [format $row_format {*}$row]
}

puts ""
puts "Worst endpoint of each class"
set seen {}
foreach row $rows {
  set class [lindex $row 1]
  if {$class in $seen} continue
  lappend seen $class
  puts [format $row_format {*}$row]
}

# FAILING ENDPOINTS BY CLASS
puts ""
puts "Failing endpoints by class"
puts [format "%-28s %8s %10s %10s" class failing worst_ps tns_ps]
foreach class $seen {
  set failing 0
  set tns 0.0
  set worst ""
  foreach row $rows {
    if {[lindex $row 1] ne $class} continue
    set slack [lindex $row 0]
    if {$worst eq ""} {
      set worst $slack
    }
    if {$slack < 0} {
      incr failing
      set tns [expr {$tns + $slack}]
    }
  }
  puts [format "%-28s %8d %+10.1f %+10.1f" $class $failing $worst $tns]
}
