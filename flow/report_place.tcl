source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# TIMING BY CORNER
set report [open $::env(REPORTS_DIR)/3_place_corners.rpt w]
puts $report "corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps"
foreach corner $::env(CORNERS) {
  puts $report [format "%s %.1f %.1f %.1f %.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout capacitance slew} \
  > $::env(REPORTS_DIR)/3_place_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 \
  > $::env(REPORTS_DIR)/3_place_hold_fast.rpt
report_checks -path_delay max -corner slow -group_path_count 100 -format end \
  > $::env(REPORTS_DIR)/3_place_setup_ends.rpt

# CONGESTION
# A global route of this placement, kept in memory only, estimates the
# overflow that routing will meet.
global_route -verbose -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
