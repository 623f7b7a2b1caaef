# CONSTRAINTS
# Port budgets count from the registers' mean clock arrival once the tree
# stands.
set ::clock_tree_built 1

# Any warning while the constraints are read (a name or an exception that
# matches nothing) stops the session.
utl::redirectStringBegin
set failed [catch {read_sdc $::env(SDC_FILE)} message]
set sdc_log [utl::redirectStringEnd]
puts -nonewline $sdc_log
if {$failed} {
  error "views: $message"
}
if {[regexp -line {^\[WARNING STA-[0-9]+\].*$} $sdc_log warning]} {
  error "views: $::env(SDC_FILE) does not read cleanly: $warning"
}
set_propagated_clock [all_clocks]
