source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CIE_STAGE)
load_design $stage.odb $stage.sdc

# The stage report's constraints: the SDC's own margins, propagated clocks
# once the tree is in.
if {$::env(CIE_PARASITICS) ne "placement"} {
  set ::clock_tree_built 1
  source $::env(CIE_SDC)
  set_propagated_clock [all_clocks]
  unset_clock_uncertainty -hold [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] \
    -filter "name == clk"]
}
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
    utl::error FLW 981 "CIE_PARASITICS is '$::env(CIE_PARASITICS)', not placement, global_route or extracted."
  }
}

# PATH CLASSES
# Each setup path of the core clock goes to the first class whose start
# and end patterns it matches. A pattern is a glob on the instance name
# (or the port name), or on the cell's master when it starts with "master:".
set classes {
  scan_enable         {scan_en}                              {*}
  sram_gate_enable    {*}                                    {*.u_clock_gate.u_icg}
  clock_gate_enable   {*}                                    {master:ICG*}
  sram_address_data   {*}                                    {master:fakeram*}
  bank_to_pixel_select {master:fakeram_256x128}              {*}
  grant_loop          {u_sampling.u_bank_arbiter.* u_sampling.g_lane?*.u_lane.request* u_sampling.g_lane?*.u_lane.next_valid* u_sampling.g_lane?*.u_lane.capture*}
                      {u_sampling.u_bank_arbiter.* u_sampling.g_lane?*.u_lane.request* u_sampling.g_lane?*.u_lane.next_valid* u_sampling.g_lane?*.u_lane.capture* u_sampling.g_lane?*.u_lane.current_* u_sampling.g_lane?*.u_lane.entry_index* u_sampling.u_window.*}
  coordinate_chain    {coord_* u_coord_in.*}                 {*}
  coordinate_chain_in {*}                                    {coord_* u_coord_in.*}
  fft_engines         {*}                                    {u_registration.u_engine_?.*}
  registration_other  {*}                                    {u_registration.*}
  lanes               {*}                                    {u_sampling.g_lane?*.u_lane.*}
  pixel_select        {*}                                    {u_sampling.u_pixel_select.*}
  window              {*}                                    {u_sampling.u_window.*}
  loader              {*}                                    {u_loader.* img_*}
  result_output       {*}                                    {u_result_out.* res_*}
  other               {*}                                    {*}
}

proc point_name {pin} {
  if {[get_property $pin is_port]} {
    return [list [get_full_name $pin] {}]
  }
  set inst [get_property $pin instance]
  return [list [get_full_name $inst] [get_property $inst ref_name]]
}

proc matches {point patterns} {
  lassign $point name master
  foreach pattern $patterns {
    if {[string match master:* $pattern]} {
      if {$master ne {} && [string match [string range $pattern 7 end] $master]} { return 1 }
    } elseif {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Every core clock endpoint within the window below, worst path each
set window_ps $::env(CIE_CLASS_WINDOW)
set paths [find_timing_paths -path_delay max -corner slow -to [get_clocks clk] \
  -group_path_count 200000 -endpoint_path_count 1 -slack_max $window_ps]

foreach {name starts ends} $classes {
  set worst($name) {}
  set tns($name) 0.0
  set failing($name) 0
  set near($name) 0
  set example($name) {}
}
foreach path $paths {
  set slack [get_property $path slack]
  set start [point_name [get_property $path startpoint]]
  set end [point_name [get_property $path endpoint]]
  foreach {name starts ends} $classes {
    if {[matches $start $starts] && [matches $end $ends]} {
      if {$worst($name) eq {} || $slack < $worst($name)} {
        set worst($name) $slack
        set example($name) "[lindex $start 0] -> [lindex $end 0]"
      }
      if {$name eq "sram_gate_enable"} {
        set gate [lindex $end 0]
        if {![info exists gate_worst($gate)] || $slack < $gate_worst($gate)} {
          set gate_worst($gate) $slack
          set gate_start($gate) [lindex $start 0]
        }
      }
      if {$slack < 0} {
        set tns($name) [expr {$tns($name) + $slack}]
        incr failing($name)
      }
      incr near($name)
      break
    }
  }
}

set report [open $::env(REPORTS_DIR)/${stage}_classes.rpt w]
puts $report "# setup at SS by path class, endpoints of clk within $window_ps ps of failing"
puts $report [format "%-21s %9s %10s %8s %8s  %s" class wns_ps tns_ps failing near worst_path]
foreach {name starts ends} $classes {
  if {$worst($name) eq {}} {
    puts $report [format "%-21s %9s %10.1f %8d %8d" $name ">$window_ps" 0.0 0 0]
  } else {
    puts $report [format "%-21s %9.1f %10.1f %8d %8d  %s" $name $worst($name) $tns($name) \
      $failing($name) $near($name) $example($name)]
  }
}

# SRAM GATE ENABLES
# Each SRAM clock gate's worst enable path, the bank gates first
puts $report ""
puts $report "# SRAM gate enables, worst path each and worst from a lane's request, within $window_ps ps"
puts $report [format "%-44s %9s %11s  %s" gate wns_ps request_ps start]
set names {}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  set name [get_full_name $gate]
  if {[string match *.u_clock_gate.u_icg $name]} {
    lappend names $name
  }
}
set names [lsort -command {apply {{a b} {
  set bank_a [string match u_bank* $a]
  set bank_b [string match u_bank* $b]
  if {$bank_a != $bank_b} { return [expr {$bank_b - $bank_a}] }
  return [string compare $a $b]
}}} $names]
set requests [get_cells -quiet u_sampling.g_lane*.u_lane.request*]
foreach name $names {
  set request -
  if {[llength $requests] > 0} {
    set path [find_timing_paths -path_delay max -corner slow -from $requests -to [get_pins $name/ENA]]
    if {[llength $path] > 0} {
      set request [format %.1f [get_property [lindex $path 0] slack]]
    }
  }
  if {[info exists gate_worst($name)]} {
    puts $report [format "%-44s %9.1f %11s  %s" $name $gate_worst($name) $request $gate_start($name)]
  } else {
    puts $report [format "%-44s %9s %11s" $name ">$window_ps" $request]
  }
}
close $report
