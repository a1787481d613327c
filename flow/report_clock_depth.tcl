# CLOCK DEPTH OF THE SRAMS AND THE REGISTERS
# For the final database with its extracted parasitics: each SRAM clock
# pin's arrival at the slow corner and the clock cells ahead of it, and the
# registers of clk grouped by how many clock cells lie ahead of them (tree
# buffers and clock gates), with each group's mean arrival. It reads only;
# it is the reading behind the SRAMs' clock offset in the speed grade's
# record, and release 3.0's check of its SRAM clock window.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
source $::env(CIE_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
# A pin's latest arrival over the corners is the slow corner's.
set slow [lindex $::env(CORNERS) 0]

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    utl::error FLW 991 "[get_full_name $pin] has no clock arrival."
  }
  return $value
}

# The clock cells from the port to a pin: each cell's name and master,
# nearest the port first. A register is left out; a clock gate is followed
# through its clock pin. The net at the port is left in ::clock_root.
proc clock_cells {pin} {
  set cells {}
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      set ::clock_root [get_full_name [get_nets -of_objects $pin]]
      break
    }
    set cell [get_cells -of_objects $driver]
    lappend cells [list [get_full_name $cell] [get_property $cell ref_name] [arrival $driver]]
    set next ""
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {$next eq "" || [get_property $input is_clock]} {
        set next $input
      }
    }
    set pin $next
  }
  return [lreverse $cells]
}

set report [open $::env(REPORTS_DIR)/6_final_clock_depth.rpt w]
proc say {text} {
  puts $text
  puts $::report $text
}

say "Clock depth at $slow, 6_final with extracted parasitics, times in ps"
set registers [get_pins -of_objects [get_cells -filter "is_sequential == 1 && ref_name !~ ICG* && ref_name !~ fakeram*" *] \
  -filter "name == CLK"]
array set count {}
array set total {}
set all 0
set sum 0.0
foreach pin $registers {
  set depth [llength [clock_cells $pin]]
  if {$::clock_root ne "clk"} {
    continue
  }
  set value [arrival $pin]
  if {![info exists count($depth)]} {
    set count($depth) 0
    set total($depth) 0.0
  }
  incr count($depth)
  set total($depth) [expr {$total($depth) + $value}]
  incr all
  set sum [expr {$sum + $value}]
}
if {$all == 0} {
  utl::error FLW 992 "No register of clk found."
}
set mean [expr {$sum / $all}]
say [format "registers of clk: %d, mean arrival %.1f" $all $mean]
foreach depth [lsort -integer [array names count]] {
  say [format "  %d clock cells ahead: %5d registers, mean arrival %.1f" $depth $count($depth) \
    [expr {$total($depth) / $count($depth)}]]
}
set srams [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
if {[llength $srams] == 0} {
  utl::error FLW 993 "No SRAM clock pin found."
}
foreach pin $srams {
  set cells [clock_cells $pin]
  say [format "%s: arrival %.1f, %d clock cells ahead" [get_full_name $pin] [arrival $pin] [llength $cells]]
  foreach cell $cells {
    say [format "    %-40s %-22s out %.1f" {*}$cell]
  }
}

# SRAM CLOCK WINDOW
# Where the configuration sets CIE_SRAM_CLOCK_WINDOW, every SRAM clock pin
# must arrive within that many ps of the registers' mean, and the report
# fails otherwise.
set outside 0
if {[info exists ::env(CIE_SRAM_CLOCK_WINDOW)] && $::env(CIE_SRAM_CLOCK_WINDOW) ne ""} {
  set window $::env(CIE_SRAM_CLOCK_WINDOW)
  foreach pin $srams {
    set offset [expr {[arrival $pin] - $mean}]
    set verdict [expr {abs($offset) <= $window ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr outside
    }
    say [format "%s: %s, %+.1f ps from the registers' mean (window %s ps)" $verdict [get_full_name $pin] $offset $window]
  }
  say [format "SRAM clock window: %s, %d of %d SRAM clock pins outside %s ps" \
    [expr {$outside ? "FAIL" : "PASS"}] $outside [llength $srams] $window]
}
close $report
if {$outside} {
  utl::error FLW 994 "$outside SRAM clock pins arrive more than $window ps from the registers' mean."
}
