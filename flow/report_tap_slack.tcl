source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CIE_STAGE)
load_design $stage.odb $stage.sdc

# Sign-off's constraints with the tree and the extracted parasitics, as
# the class report reads them
set ::clock_tree_built 1
source $::env(CIE_SDC)
set_propagated_clock [all_clocks]
unset_clock_uncertainty -hold [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] \
  -filter "name == clk"]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
}

# OUTPUT PINS
# Every cell output that drives a net, with its worst setup slack at SS.
# Clock pins of the tree and unconstrained pins read as INF.
set table [open $::env(REPORTS_DIR)/${stage}_tap_slack.tsv w]
puts $table "instance\tmaster\tpin\tnet\tslack_ps"
set count 0
set physical 0
foreach inst [get_cells *] {
  # Taps, fillers and decaps have no timing cell
  if {[catch {get_property $inst ref_name} master]} {
    incr physical
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[catch {get_property $pin direction} direction]} {
      utl::warn FLW 1303 "[get_full_name $inst]: a pin without direction ($direction)."
      continue
    }
    if {$direction ne "output"} {
      continue
    }
    # An open output, such as a spare's, has no net
    if {[catch {get_full_name [get_nets -quiet -of_objects $pin]} net] || $net eq {}} {
      continue
    }
    if {[catch {get_property $pin slack_max} slack]} {
      utl::warn FLW 1302 "[get_full_name $pin]: no setup slack ($slack)."
      set slack INF
    }
    if {![string is double -strict $slack] || abs($slack) > 1e29} {
      set slack INF
    } else {
      set slack [format %.1f $slack]
    }
    puts $table "[get_full_name $inst]\t$master\t[lindex [split [get_full_name $pin] /] end]\t$net\t$slack"
    incr count
  }
}
close $table
utl::info FLW 1301 "Tap slack: $count output pins written to ${stage}_tap_slack.tsv, $physical cells without a timing cell passed by."
