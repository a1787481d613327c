# DESIGN
# The kit's libraries warn of timing groups on output pins, and the two
# clocks share no period. Neither bears on the arrivals.
suppress_msg 1212 1010
foreach library $::env(CIE_LIBS) {
  read_liberty $library
}
read_verilog $::env(CIE_NETLIST)
link_design cie
read_spef $::env(CIE_SPEF)

# BLOCK CONSTRAINTS
# The SPEF is read again after the SDC, because a load set after it is
# timed wrongly until then.
set ::clock_tree_built 1
read_sdc $::env(CIE_BLOCK_SDC)
read_spef $::env(CIE_SPEF)

# REFERENCE REGISTERS
# The register that the block's port budgets count from, for each clock,
# with its early and late arrival of the rising edge
set results [open $::env(CIE_ARRIVALS) w]
puts $results "corner $::env(CIE_CORNER)"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  if {[lsearch -exact $words -reference_pin] < 0} {
    error "$name has no reference register: the clock reaches no register of the routed layout"
  }
  set pin [lindex $words end]
  puts $results [format "reference %s %s %.3f %.3f" $name [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
puts $results done
close $results
puts "Clock arrivals written to $::env(CIE_ARRIVALS)."
