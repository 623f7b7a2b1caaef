source flow/checks.tcl

# DESIGN
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
source flow/libraries.tcl
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
source flow/constraints.tcl
check_constraints $::env(REPORTS_DIR)/2_check_setup.rpt

# CORE AND ROWS
source $::env(RESULTS_DIR)/2_floorplan_plan.tcl
initialize_floorplan -die_area $die_box -core_area $core_box -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# MACROS
# Each macro is found by its master and the slice index in its name, and
# takes the site that the plan gives that pair.
set block [ord::get_db_block]
set sites [dict create]
foreach site $macro_sites {
  lassign $site master index x y orient
  dict set sites $master,$index [list $x $y $orient]
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  set index -1
  regexp {slice\D{0,3}(\d+)} [$inst getName] -> index
  if {![dict exists $sites $master,$index]} {
    error "floorplan: no site for macro [$inst getName] ($master)"
  }
  lassign [dict get $sites $master,$index] x y orient
  dict unset sites $master,$index
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}
if {[dict size $sites]} {
  error "floorplan: no macro for the sites [dict keys $sites]"
}
puts "floorplan: [check_macros] macros placed"

# KEEP-OUTS
# Hard blockages on the pin edges of the macros, and in the narrow gaps
# between slices that stand back to back.
set keepout_boxes [lmap box $keepouts { lmap value $box { ord::microns_to_dbu $value } }]
foreach box $keepout_boxes {
  odb::dbBlockage_create $block {*}$box
}

# Rows stop at the keep-outs, so that the end caps stand outside them.
foreach row [$block getRows] {
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_box [$row getBBox]
  set origin [$row_box xMin]
  set pieces [list [list $origin [$row_box xMax]]]
  foreach box $keepout_boxes {
    lassign $box x1 y1 x2 y2
    if {$y2 <= [$row_box yMin] || $y1 >= [$row_box yMax]} continue
    set pieces [concat {*}[lmap piece $pieces {
      lassign $piece low high
      if {$x2 <= $low || $x1 >= $high} {
        list $piece
      } else {
        list [list $low $x1] [list $x2 $high]
      }
    }]]
  }
  if {[llength $pieces] == 1} continue
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set part 0
  foreach piece $pieces {
    lassign $piece low high
    set first [expr {($low - $origin + $site_width - 1) / $site_width}]
    set count [expr {($high - $origin) / $site_width - $first}]
    if {$count <= 0} continue
    odb::dbRow_create $block ${name}_[incr part] $site [expr {$origin + $first * $site_width}] \
      [$row_box yMin] $orient HORIZONTAL $count $site_width
  }
}

# PINS
foreach place $pin_places {
  lassign $place name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# TAPS
# Rows stop one site short of the SRAMs, whose pinless edges would
# otherwise take the ends of the M1 and M2 rails on their obstructions.
tapcell -distance $::env(TAPCELL_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(TAPCELL_HALO_X) \
  -halo_width_y 0 \
  -row_min_width $::env(TAPCELL_ROW_MIN_WIDTH)

# SCAN FLOPS
source flow/scan_swap.tcl

# POWER GRID
source flow/pdn.tcl
check_supplies 0

# OUTPUTS
write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
