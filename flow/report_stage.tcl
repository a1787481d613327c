source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CIE_STAGE)
load_design $stage.odb $stage.sdc

# Repair's margins at the input ports and the SRAMs' clock pins are taken
# off, so that the figures hold the SDC's own: the SDC is read again, and
# the pin uncertainty, which it does not set, is removed.
set ::clock_tree_built 1
source $::env(CIE_SDC)
set_propagated_clock [all_clocks]
unset_clock_uncertainty -hold [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] \
  -filter "name == clk"]

# PARASITICS
# The tree's step priced clock wires on M5, so its report does too. The
# final database is read with its extracted SPEF at each corner, since a
# single read_spef leaves the fast corner on the slow one's wires.
switch $::env(CIE_PARASITICS) {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_route {
    estimate_parasitics -global_routing
  }
  extracted {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
    }
  }
  default {
    utl::error FLW 971 "CIE_PARASITICS is '$::env(CIE_PARASITICS)', not placement, global_route or extracted."
  }
}
set prefix $::env(REPORTS_DIR)/${stage}

# TIMING BY CORNER
set report [open ${prefix}_corners.rpt w]
puts $report "corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps"
foreach corner $::env(CORNERS) {
  puts $report [format "%s %.1f %.1f %.1f %.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack \
  -fields {fanout capacitance slew} \
  > ${prefix}_setup_slow.rpt
report_checks -path_delay min -corner slow -group_path_count 5 -sort_by_slack > ${prefix}_hold_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack > ${prefix}_hold_fast.rpt
report_checks -path_delay max -corner slow -group_path_count 200 -sort_by_slack -format end > ${prefix}_setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_limits.rpt

# CELLS
# Standard cells without taps, fillers and decaps, their area and the SLVT
# share. The macros are left out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]] \
    || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set report [open ${prefix}_cells.rpt w]
puts $report [format "cells %d\ncell_area_um2 %.1f\nslvt_share_pct %.1f" $cells $area \
  [expr {100.0 * $slvt / $cells}]]
close $report

# CLOCK LATENCY OF EACH REGISTER
# As sign-off reads it: the midpoint of the early and late arrival of the
# rising edge at the clock pin, at each corner. Clock gates and macros are
# no sinks of the tree.
proc clock_of {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    return ""
  }
  return [get_name [lindex $clocks 0]]
}

proc latency {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

set sinks {}
set macro_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macro_pins [$inst getName] [get_pins "[$inst getName]/clk"]
  } elseif {[$inst findITerm CLK] ne "NULL" && ![regexp {^ICG} [$master getName]]} {
    dict set sinks [$inst getName] [get_pins "[$inst getName]/CLK"]
  }
}

set latencies {}
set worst_slew 0.0
dict for {name pin} $sinks {
  set clock [clock_of $pin]
  if {$clock eq ""} {
    continue
  }
  foreach corner $::env(CORNERS) {
    set time [latency $pin $corner $clock]
    if {$time ne ""} {
      dict set latencies $clock $corner $name $time
    }
  }
  set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
}

# PORT REGISTERS
# Registers within reach of a port through logic alone: forward from the
# inputs, back from the outputs. The clocks, the supplies and the scan
# enable, which is a constant in every mode of sign-off, are left out.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$inst findITerm CLK] ne "NULL"}]
}

set port_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || $name in {clk ring_clk scan_en}} {
    continue
  }
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$forward != [$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        dict set port_registers [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL" \
          && (($forward && [$other isOutputSignal]) || (!$forward && [$other isInputSignal]))} {
          lappend pending [$other getNet]
        }
      }
    }
  }
}

# PASS-THROUGH GROUPS
set groups [list coord $::env(CIE_PASS_THROUGH_CLK) ring $::env(CIE_PASS_THROUGH_RING_CLK)]
proc in_group {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# CLOCK REPORT
set report [open ${prefix}_clocks.rpt w]
puts $report "clock corner registers min_ps mean_ps max_ps skew_ps port_registers port_worst_offset_ps"
set summary {}
dict for {clock corners} $latencies {
  dict for {corner times} $corners {
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set ports 0
    set offset 0.0
    dict for {name time} $times {
      if {[dict exists $port_registers $name]} {
        incr ports
        set offset [expr {max($offset, abs($time - $mean))}]
      }
    }
    puts $report [format "%s %s %d %.1f %.1f %.1f %.1f %d %.1f" $clock $corner [llength $values] \
      $low $mean $high [expr {$high - $low}] $ports $offset]
    dict set summary $clock $corner $mean
  }
}
puts $report [format "\nworst clock slew at a register pin (slowest corner): %.1f ps" $worst_slew]

puts $report "\nmacro corner latency_ps offset_from_mean_ps"
foreach {name pin} $macro_pins {
  set clock [clock_of $pin]
  foreach corner $::env(CORNERS) {
    if {$clock eq ""} {
      puts $report "$name $corner unclocked -"
      continue
    }
    set time [latency $pin $corner $clock]
    puts $report [format "%s %s %.1f %.1f" $name $corner $time \
      [expr {$time - [dict get $summary $clock $corner]}]]
  }
}

puts $report "\npass_through clock corner registers min_ps max_ps spread_ps offset_from_mean_ps"
foreach {group patterns} $groups {
  dict for {clock corners} $latencies {
    dict for {corner times} $corners {
      set values {}
      dict for {name time} $times {
        if {[in_group $name $patterns]} {
          lappend values $time
        }
      }
      if {[llength $values] == 0} {
        continue
      }
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [dict get $summary $clock $corner]
      puts $report [format "%s %s %s %d %.1f %.1f %.1f %.1f" $group $clock $corner [llength $values] \
        $low $high [expr {$high - $low}] [expr {max(abs($low - $mean), abs($high - $mean))}]]
    }
  }
}
close $report
