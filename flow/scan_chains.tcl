proc scan_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {[string match $::env(SCAN_LOCKUP_CELLS) $master]} {
      set net [[$inst findITerm D] getNet]
      continue
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Each chain from its scan_in port to the gate of its scan_out port, as a
# list of flops; an error if a chain breaks, branches or leaves out a flop.
proc scan_chains {} {
  set block [ord::get_db_block]
  set next [dict create]
  set flops 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr flops
    set source [scan_source [[$inst findITerm SI] getNet]]
    if {$source eq ""} {
      error "scan: [$inst getName] has no scan source"
    }
    if {[dict exists $next $source]} {
      set name [expr {[string match scan_in* $source] ? $source : [$source getName]}]
      error "scan: $name feeds two scan inputs"
    }
    dict set next $source $inst
  }
  set chains {}
  set seen 0
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set order {}
    set at "scan_in\[$chain\]"
    while {[dict exists $next $at]} {
      set at [dict get $next $at]
      lappend order $at
    }
    set gate [$block findInst scan_out_gate_$chain]
    if {![llength $order] || [scan_source [[$gate findITerm B] getNet]] ne [lindex $order end]} {
      error "scan: chain $chain does not end at its scan_out gate"
    }
    incr seen [llength $order]
    lappend chains $order
  }
  if {$seen != $flops} {
    error "scan: the chains hold $seen of $flops scan flops"
  }
  return $chains
}
