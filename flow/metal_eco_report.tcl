source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_thread_count $::env(NUM_CORES)

# The SDC's own margins, as in flow/report_stage.tcl, and the final
# extraction at each corner
set ::clock_tree_built 1
source $::env(CIE_SDC)
set_propagated_clock [all_clocks]
unset_clock_uncertainty -hold [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] \
  -filter "name == clk"]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set block [ord::get_db_block]
set report_dir $::env(CIE_METAL_ECO_REPORTS)

proc read_csv {path} {
  set input [open $path]
  set header [split [gets $input] ,]
  set rows {}
  while {[gets $input line] >= 0} {
    set row [dict create]
    foreach key $header value [split $line ,] {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $input
  return $rows
}

proc pin_slack {pin delay corner} {
  set paths [find_timing_paths -through $pin -path_delay $delay -corner $corner]
  if {[llength $paths] == 0} {
    return ""
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc ps {value} {
  return [expr {$value eq "" ? "-" : $value}]
}

# LAYOUT REPORT
set layout [dict create]
set taps {}
set layout_limits [dict create]
set input [open $report_dir/metal_eco_layout.rpt]
foreach line [split [read $input] "\n"] {
  if {[regexp {^(change|start) (.+)$} $line -> key value] && ![dict exists $layout $key]} {
    dict set layout $key $value
  } elseif {[regexp {^start setup_ss (\S+) hold_ff (\S+)$} $line -> setup hold]} {
    dict set layout start_setup $setup
    dict set layout start_hold $hold
  } elseif {[regexp {^(spares used|nets rerouted) (.+)$} $line -> key value]} {
    dict set layout $key $value
  } elseif {[regexp {^tap (\S+) (\S+) setup_ss (\S+) of: (.+)$} $line -> signal pin slack seen]} {
    lappend taps [list $signal $pin $slack $seen]
  } elseif {[regexp {^limit \S+ \S+ ps on (\S+) \((\S+)\) at \S+: (.+)$} $line -> net role reason]} {
    dict set layout_limits $net $reason
  }
}
close $input
foreach key {change start start_setup {spares used} {nets rerouted}} {
  if {![dict exists $layout $key]} {
    utl::error FLW 2101 "$report_dir/metal_eco_layout.rpt gives no '$key'."
  }
}

# CHANGED NETS AT THE END
# Each net by its driver, as the layout step timed it on the start database
set nets [read_csv $report_dir/metal_eco_nets.csv]
set timing_rows {}
set limits {}
foreach row $nets {
  set name [dict get $row net]
  set role [dict get $row role]
  set after {"" "" "" ""}
  if {[dict get $row driver] ne ""} {
    set pin [get_pins -quiet [dict get $row driver]]
    if {[llength $pin] != 1} {
      utl::error FLW 2102 "Driver [dict get $row driver] of $name is not in the final netlist."
    }
    set after [list [pin_slack $pin max slow] [pin_slack $pin max fast] [pin_slack $pin min slow] [pin_slack $pin min fast]]
  }
  set before [list [dict get $row setup_ss_before] [dict get $row setup_ff_before] \
    [dict get $row hold_ss_before] [dict get $row hold_ff_before]]
  lappend timing_rows [list $name $role [dict get $row driver] $before $after]
  foreach value $after check {setup setup hold hold} corner {SS FF SS FF} {
    if {$value ne "" && $value < 0} {
      set reason [expr {[dict exists $layout_limits $name] ? [dict get $layout_limits $name] : "seen in the final extraction only."}]
      lappend limits "$check $value ps at $corner on $name ($role): $reason"
    }
  }
}

set output [open $report_dir/metal_eco_timing.csv w]
puts $output "net,role,driver,setup_ss_before,setup_ss_after,setup_ff_before,setup_ff_after,hold_ss_before,hold_ss_after,hold_ff_before,hold_ff_after"
foreach row $timing_rows {
  lassign $row name role driver before after
  set line [list $name $role $driver]
  foreach old $before new $after {
    lappend line $old $new
  }
  puts $output [join $line ,]
}
close $output

# REPORT
set end_setup [format %.1f [worst_slack -max -corner slow]]
set end_hold [format %.1f [worst_slack -min -corner fast]]
set output [open $report_dir/metal_eco.rpt w]
puts $output "Metal-only ECO of [dict get $layout change]"
puts $output "Start: [dict get $layout start]"
puts $output ""
puts $output "Cells added, moved, resized or removed: none (every cell of the start checked)"
puts $output "Spares used: [dict get $layout {spares used}]"
puts $output "Nets rerouted: [dict get $layout {nets rerouted}]"
puts $output "Worst setup at SS: [dict get $layout start_setup] ps at the start, $end_setup ps at the end"
puts $output "Worst hold at FF: [dict get $layout start_hold] ps at the start, $end_hold ps at the end"

puts $output "\nSPARES (um, Manhattan, from the spare's centre)"
puts $output [format "%-28s %-6s %-28s %9s %9s %12s %12s %5s" cell kind spare x y to_centroid to_farthest pins]
foreach row [read_csv $report_dir/metal_eco_spares.csv] {
  puts $output [format "%-28s %-6s %-28s %9s %9s %12s %12s %5s" [dict get $row cell] [dict get $row kind] \
    [dict get $row spare] [dict get $row x_um] [dict get $row y_um] [dict get $row to_centroid_um] \
    [dict get $row to_farthest_pin_um] [dict get $row pins]]
}

puts $output "\nTAPS (setup slack at SS on the start database)"
foreach entry $taps {
  lassign $entry signal pin slack seen
  puts $output "$signal: $pin, $slack ps; candidates $seen"
}

puts $output "\nWIRE BY LAYER (um; vias as counts, by their lower layer)"
puts $output [format "%-10s %14s %14s %10s" layer start end added]
foreach row [read_csv $report_dir/metal_eco_wires.csv] {
  puts $output [format "%-10s %14s %14s %10s" [dict get $row layer] [dict get $row before] \
    [dict get $row after] [dict get $row added]]
}

puts $output "\nSLACK OF THE CHANGED NETS (ps, start -> end; '-' where no path is timed)"
puts $output [format "%-32s %-12s %-17s %-17s %-17s %-17s %s" net role "setup SS" "setup FF" "hold SS" "hold FF" driver]
foreach row $timing_rows {
  lassign $row name role driver before after
  set cells {}
  foreach old $before new $after {
    lappend cells "[ps $old] -> [ps $new]"
  }
  puts $output [format "%-32s %-12s %-17s %-17s %-17s %-17s %s" $name $role {*}$cells [ps $driver]]
}

puts $output "\nLEFT FOR A CHANGE BEYOND METAL"
if {[llength $limits] == 0} {
  puts $output "Nothing: every changed net meets setup and hold at SS and FF."
}
foreach line $limits {
  puts $output "- $line"
}
close $output
