source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
source $::env(CIE_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# ECO ENDPOINTS
# Setup and hold of the pins that the ECO connected anew, at both corners,
# with the SDC's own margins.
set pins {}
set input [open $::env(REPORTS_DIR)/eco_layout.rpt]
foreach line [split [read $input] "\n"] {
  if {[regexp {^endpoint (.+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      utl::error FLW 1031 "ECO endpoint $name is not in the final netlist."
    }
    lappend pins $pin
  }
}
close $input
if {[llength $pins] == 0} {
  utl::error FLW 1032 "The ECO layout report lists no endpoint."
}

set report [open $::env(REPORTS_DIR)/eco_endpoints.rpt w]
puts $report "corner endpoints setup_wns_ps hold_wns_ps"
foreach corner $::env(CORNERS) {
  set setup [get_property [lindex [find_timing_paths -to $pins -path_delay max -corner $corner] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $pins -path_delay min -corner $corner] 0] slack]
  puts $report [format "%s %d %.1f %.1f" $corner [llength $pins] $setup $hold]
}
close $report
report_checks -to $pins -path_delay min -corner fast -group_path_count 3 -sort_by_slack \
  > $::env(REPORTS_DIR)/eco_endpoints_hold_fast.rpt
report_checks -to $pins -path_delay max -corner slow -group_path_count 3 -sort_by_slack \
  > $::env(REPORTS_DIR)/eco_endpoints_setup_slow.rpt
