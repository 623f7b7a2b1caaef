set corner $::env(VIEWS_CORNER)
set suffix [dict get {slow ss fast ff} $corner]
set out_dir $::env(VIEWS_CHECK_DIR)

# DESIGN
# The same setup as for the timing model, but extracted afresh, so that
# the check reads nothing that the model's session wrote.
read_db $::env(RESULTS_DIR)/6_final.odb
foreach lib [concat $::env([string toupper $corner]_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/flat_$suffix.spef
read_spef $out_dir/flat_$suffix.spef
source flow/views_constraints.tcl
write_sdc $out_dir/flat_$suffix.sdc

# PORT PATHS
# Each report is headed by a line that names the port, its edge and the
# delay, so that a port without paths still shows.
set paths $out_dir/flat_$suffix.json
set file [open $paths w]
close $file
proc mark {paths line} {
  set file [open $paths a]
  puts $file $line
  close $file
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports || $direction ni {input output}} continue
  foreach edge {rise fall} {
    foreach delay {max min} {
      mark $paths "# $direction $name $edge $delay"
      if {$direction eq "input"} {
        report_checks -${edge}_from $port -path_delay $delay -group_path_count 1 \
          -endpoint_path_count 1 -format json >> $paths
      } else {
        report_checks -${edge}_to $port -path_delay $delay -format json >> $paths
      }
    }
  }
}

# CLOCK LATENCY
report_clock_latency -digits 3 > $out_dir/flat_${suffix}_latency.rpt
