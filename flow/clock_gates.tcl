set block [ord::get_db_block]
set core [$block getCoreArea]

proc gated_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc load_centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# REGIONS
# West, slices 0 to 7, centre and east, from the cell banks' places. A
# slice starts at its cell bank and is one slice pitch wide.
set cell_banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend cell_banks [[$inst getBBox] xMin]
  }
}
set cell_banks [lsort -integer $cell_banks]
if {[llength $cell_banks] != 8} {
  error "clock gates: expected 8 cell banks, found [llength $cell_banks]"
}
set pitch [ord::microns_to_dbu $::env(SLICE_PITCH)]
set regions [list [list west [lindex $cell_banks 0]]]
for {set slice 0} {$slice < 8} {incr slice} {
  set start [lindex $cell_banks $slice]
  if {$slice == 4} {
    lappend regions [list centre $start]
  }
  lappend regions [list slice$slice [expr {$start + $pitch}]]
}
lappend regions [list east [$core xMax]]

proc region_of {x} {
  foreach region $::regions {
    if {$x < [lindex $region 1]} {
      return [lindex $region 0]
    }
  }
  return [lindex $::regions end 0]
}

# COPIES
# A gate whose registers lie in several regions gets one copy for each
# region, with the same enable and test enable. Each copy and each gate
# that stays whole is placed at the centroid of its registers, so that its
# branch of the tree stays inside its region. Gates of bus stations stay
# where the stations were fixed.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
set moved 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set shares [dict create]
  foreach iterm [gated_loads $gated_net] {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend shares [region_of $x] $iterm
  }
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 \
    [concat {*}[lmap {region loads} $shares { list $region [llength $loads] }]]] 0]
  dict for {region loads} $shares {
    if {$region eq $largest} {
      set copy $gate
    } else {
      set name [$gate getName]_$region
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block ${name}_gclk]
      [$copy findITerm GCLK] connect $copy_net
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr copies
    }
    if {[$copy getPlacementStatus] in {FIRM LOCKED}} continue
    lassign [load_centroid $loads] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr moved
  }
}
detailed_placement
puts "clock gates: [llength $gates] gates, $copies copies for other regions, $moved placed at their registers"
