# Hold buffers of a layout by the kind of path they pad. A buffer belongs to
# the first class that one of the endpoints behind it matches, in this
# order: a scan input (shift path), an SRAM input, a path from an input
# port, SRAM read data, a path between clk and s_axi_aclk, and any other
# functional path.
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

source scripts/clock_query.tcl

# The first driver before the buffers: a port name or an instance.
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {none {}}
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [list inst $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {none {}}
}

proc endpoints_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend found {*}[endpoints_of [[$inst findITerm Y] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc classify {buffer} {
  lassign [source_of [[$buffer findITerm A] getNet]] kind source
  set class "other functional"
  foreach endpoint [endpoints_of [[$buffer findITerm Y] getNet]] {
    set inst [$endpoint getInst]
    set master [$inst getMaster]
    if {[[$endpoint getMTerm] getName] eq "SI"} {
      return "scan shift"
    }
    if {[$master isBlock]} {
      return "SRAM input"
    }
    if {$kind eq "port"} {
      regsub {\[\d+\]$} $source {} port
      return "input port $port"
    }
    if {$kind ne "inst"} continue
    if {[[$source getMaster] isBlock]} {
      return "SRAM read data"
    }
    if {[$master isSequential] && [[$source getMaster] isSequential]} {
      set capture [$inst findITerm CLK]
      set launch [$source findITerm CLK]
      if {$capture ne "NULL" && $launch ne "NULL" && [clock_root $capture] ne [clock_root $launch]} {
        return "clk and s_axi_aclk crossing"
      }
    }
  }
  return $class
}

# COUNT
set counts [dict create]
set total 0
set lockups 0
foreach inst [$block getInsts] {
  if {[string match $::env(SCAN_LOCKUP_CELLS) [[$inst getMaster] getName]]} {
    incr lockups
  }
  if {![string match hold* [$inst getName]] || ![is_buffer $inst]} continue
  dict incr counts [classify $inst]
  incr total
}

puts "Hold buffers: [file tail $::env(HOLD_DB)]"
foreach class [lsort [dict keys $counts]] {
  puts [format "%-36s %6d" $class [dict get $counts $class]]
}
puts [format "%-36s %6d" total $total]
puts [format "%-36s %6d" "scan lockup latches" $lockups]
