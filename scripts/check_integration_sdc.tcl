# DESIGN
# The kit's libraries warn of timing groups on output pins, which is no
# matter of the constraints. The two clocks share no period, and every
# path between them has a bound of its own, so that note is left out too.
suppress_msg 1212 1010
foreach library $::env(CIE_LIBS) {
  read_liberty $library
}
read_verilog $::env(CIE_NETLIST)
link_design cie
read_spef $::env(CIE_SPEF)

set results [open $::env(CIE_RESULTS) w]

# Every line that the timer prints while a file is read or checked is kept
# under its own label.
proc keep {label text} {
  foreach line [split $text \n] {
    if {[string trim $line] ne ""} {
      puts $::results "$label $line"
    }
  }
}

# Worst slack of each port, from an input or to an output, for setup and hold
set compared_ports $::env(CIE_PORTS)
proc port_slacks {} {
  set found {}
  foreach name $::compared_ports {
    set port [get_ports $name]
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach {delay check} {max setup min hold} {
      set ends [find_timing_paths $side $port -path_delay $delay]
      set slack [expr {[llength $ends] ? [format %.3f [get_property [lindex $ends 0] slack]] : "none"}]
      dict set found "$name $check" $slack
    }
  }
  return $found
}

# INTEGRATION CONSTRAINTS
# A message of the timer while the file is read (an unmatched name, for
# one) fails the check, and so does a Tcl error.
if {[catch {with_output_to_variable text { read_sdc $::env(CIE_SDC) }} message]} {
  keep sdc_message "Error: $message"
  close $results
  exit 1
}
keep sdc_message $text
read_spef $::env(CIE_SPEF)
report_worst_slack -max
report_worst_slack -min
with_output_to_variable text { check_setup -verbose }
keep check_setup $text

# A path from an input straight to an output, such as the scan enable's
# through the gates at the scan outputs, reads about one clock arrival
# worse in the block's file, whose delays count from its reference
# register, than in this file. The port slacks therefore compare register
# paths only.
set_false_path -from [all_inputs -no_clocks] -to [all_outputs]
set integration [port_slacks]

# BLOCK CONSTRAINTS
# The block's file is read over the integration one in the same session.
# Its clocks and port delays replace those of the same name, and its
# exceptions are the same. The reset pins keep the integration file's
# input delays, which leave their slack unchanged.
set ::clock_tree_built 1
read_sdc $::env(CIE_BLOCK_SDC)
read_spef $::env(CIE_SPEF)
set block [port_slacks]

dict for {key slack} $integration {
  puts $results "slack $key $slack [dict get $block $key]"
}

# The reference registers that the block's port budgets count from, with
# their early and late arrival, for the integration file's port delays
foreach clock {clk ring_clk} {
  set pin [lindex [at_mean_arrival $clock] end]
  puts $results [format "reference %s %s %.3f %.3f" $clock [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
puts $results done
close $results
puts "Integration constraints checked into $::env(CIE_RESULTS)."
