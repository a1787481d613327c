# DESIGN
# CIE_VIEW names one view, or several whose cells differ in name (a row
# of mixed releases).
foreach view $::env(CIE_VIEW) {
  read_liberty $view
}
read_verilog $::env(CIE_NETLIST)
link_design $::env(CIE_TOP)
read_sdc $::env(CIE_SDC)

# CONNECTIONS BETWEEN THE COPIES
# Every pin of each group is an endpoint of its own, and each must be
# timed for setup and hold. CIE_GROUPS names the groups that the pair has.
set all_groups {
  coordinate {u_east/coord_w_valid u_east/coord_w_data[*]}
  ready      {u_west/coord_e_ready}
  ring       {u_east/ring_w_valid u_east/ring_w_data[*]}
  scan       {u_east/scan_in[*]}
}
set groups {}
foreach group $::env(CIE_GROUPS) {
  lappend groups $group [dict get $all_groups $group]
}

set table [open $::env(CIE_TABLE) w]
puts $table "group pin check slack_ps startpoint"
foreach {group patterns} $groups {
  set pins [get_pins $patterns]
  puts $table [format "%s - pins %d -" $group [llength $pins]]
  foreach {delay check} {max setup min hold} {
    set ends [find_timing_paths -to $pins -path_delay $delay \
      -group_path_count [expr {2 * [llength $pins]}] -endpoint_path_count 1]
    foreach end $ends {
      puts $table [format "%s %s %s %.2f %s" $group [get_full_name [get_property $end endpoint]] \
        $check [get_property $end slack] [get_full_name [get_property $end startpoint]]]
    }
  }
}
close $table

# WORST PATHS
foreach {group patterns} $groups {
  report_checks -to [get_pins $patterns] -path_delay min_max -digits 2
}
puts "Pair timing written to $::env(CIE_TABLE)."
