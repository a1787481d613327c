# SETTINGS
# Limits are in ps. A setting that is missing stops the script.
foreach name {CLOCK_DEF CLOCK_SOURCE CLOCK_SDC CLOCK_MODE CLOCK_LEFS CLOCK_SLOW_LIBS CLOCK_FAST_LIBS CLOCK_RC CLOCK_PORTS
              CLOCK_MAX_INSERTION CLOCK_MAX_SKEW CLOCK_MAX_PASS_THROUGH CLOCK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set mode $::env(CLOCK_MODE)
set scenes {slow fast}
set report [open $::env(CLOCK_REPORT) w]
proc say {text} {
  puts $text
  puts $::report $text
}

set failures {}
proc fail {text} {
  lappend ::failures $text
}

# Registers that meet the neighbouring copy: inputs from the west, outputs to the east
set pass_throughs {
  coordinates {coord_w_valid coord_w_data[*]} {coord_e_valid coord_e_data[*]}
  ring {ring_w_valid ring_w_data[*]} {ring_e_valid ring_e_data[*]}
}

# LAYOUT
foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
define_corners {*}$scenes
foreach lib $::env(CLOCK_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(CLOCK_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_def $::env(CLOCK_DEF)

# PARASITICS
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  foreach scene $scenes {
    read_spef -corner $scene $::env(CLOCK_SPEF)
  }
  set parasitics "from the SPEF"
} else {
  source $::env(CLOCK_RC)
  set parasitics "estimated from placement"
  if {[info exists ::env(CLOCK_WIRE_LAYER)] && $::env(CLOCK_WIRE_LAYER) ne ""} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    append parasitics ", clock wires on $::env(CLOCK_WIRE_LAYER)"
  }
  estimate_parasitics -placement
}

# CONSTRAINTS
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# so the registers behind it would get no latency in scan shift. The case
# analysis on such ports is taken off, since the gate's delay does not
# depend on its enables.
if {[info exists ::env(CLOCK_FREE_PORTS)] && $::env(CLOCK_FREE_PORTS) ne ""} {
  unset_case_analysis [get_ports $::env(CLOCK_FREE_PORTS)]
}

# CLOCK NETWORK
# Walks from each clock port through buffers, inverters and clock gates.
# Every other load is a sink, and so is a clock gate's own clock pin.
proc cell_kind {pin} {
  set instance [$pin instance]
  set cell [get_lib_cells -of_objects $instance]
  if {[get_property $instance is_macro] || [string match fakeram* [get_property $instance ref_name]]} {
    return macro
  }
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    return repeater
  }
  if {[string match ICG* [get_property $instance ref_name]]} {
    return gate
  }
  return register
}

proc output_pin {instance} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  return ""
}

set network {}
foreach port $::env(CLOCK_PORTS) {
  set sinks {}
  set pins [list [get_ports $port]]
  set repeaters 0
  set gates 0
  set port_net [get_nets -quiet $port]
  if {$port_net eq ""} {
    puts "FAIL: clock port $port has no net of its name"
    exit 1
  }
  set pending [list $port_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lappend pins $pin
      set kind [cell_kind $pin]
      if {$kind eq "register" || $kind eq "macro" || $kind eq "gate"} {
        lappend sinks [list $pin $kind]
      }
      if {$kind eq "repeater" || $kind eq "gate"} {
        incr [expr {$kind eq "gate" ? "gates" : "repeaters"}]
        set output [output_pin [$pin instance]]
        if {$output ne ""} {
          lappend pins $output
          set out_net [get_nets -quiet -of_objects $output]
          if {$out_net ne ""} {
            lappend pending $out_net
          }
        }
      }
    }
  }
  dict set network $port [dict create sinks $sinks pins $pins repeaters $repeaters gates $gates]
}

# SPEF COVERAGE
# Every driver in the clock network must be annotated from the SPEF.
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
  if {[regexp -all {Found [0-9]+ } $text] != 2} {
    fail "the SPEF annotation report cannot be read"
  }
  set unannotated {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)\s*$} $line -> pin]} {
      dict set unannotated [string map {\\ {}} $pin] 1
    }
  }
  dict for {port entry} $network {
    set missing 0
    foreach pin [dict get $entry pins] {
      if {[dict exists $unannotated [get_full_name $pin]]} {
        incr missing
      }
    }
    if {$missing > 0} {
      fail "$port: $missing drivers of the clock network have no or partial parasitics in the SPEF"
    }
  }
}

# LATENCIES
# with_output_to_variable runs its body in its own scope, so the commands
# are built as lists. The latency of a pin is the rising clock edge's arrival there, midway
# between early and late so that the derates cancel, less the arrival at
# the clock port.
proc arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc slew {pin scene} {
  with_output_to_variable text [list report_slews -scenes $scene -digits 3 $pin]
  set worst ""
  foreach {match late} [regexp -all -inline {[-0-9.]+:([-0-9.]+)} $text] {
    if {$worst eq "" || $late > $worst} {
      set worst $late
    }
  }
  return $worst
}

proc clock_of_port {port} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $port} {
        return [get_name $clock]
      }
    }
  }
  return ""
}

proc range_of {values} {
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

say "Clock tree check, mode $mode, [string trim $::env(CLOCK_SOURCE)], parasitics $parasitics"
say [format "%-9s %-5s %6s %6s %9s %9s %7s %9s %9s" clock scene sinks gates "insertion" "min" "skew" \
  "skew+gate" "slew"]
set latency {}
dict for {port entry} $network {
  set clock [clock_of_port $port]
  if {$clock eq ""} {
    fail "no clock is defined on $port"
    continue
  }
  set sinks [dict get $entry sinks]
  if {[llength $sinks] == 0} {
    fail "$port reaches no sink"
    continue
  }
  foreach scene $scenes {
    set origin [arrival [get_ports $port] $clock $scene]
    if {$origin eq ""} {
      fail "$port: no arrival of $clock at the port at $scene"
      continue
    }
    set all {}
    set leaves {}
    set missing 0
    foreach sink $sinks {
      lassign $sink pin kind
      set at [arrival $pin $clock $scene]
      if {$at eq ""} {
        incr missing
        continue
      }
      set value [expr {$at - $origin}]
      dict set latency $scene [get_full_name [$pin instance]] $value
      lappend all $value
      if {$kind ne "gate"} {
        lappend leaves $value
      }
    }
    if {$missing > 0} {
      fail "$port at $scene: $missing of [llength $sinks] sinks get no rising edge of $clock"
    }
    if {[llength $all] == 0} {
      continue
    }
    lassign [range_of $all] lowest highest
    lassign [range_of $leaves] leaf_lowest leaf_highest
    set skew [expr {$leaf_highest - $leaf_lowest}]
    set worst_slew 0
    foreach pin [dict get $entry pins] {
      set value [slew $pin $scene]
      if {$value ne "" && $value > $worst_slew} {
        set worst_slew $value
      }
    }
    say [format "%-9s %-5s %6d %6d %9.1f %9.1f %7.1f %9.1f %9.1f" $port $scene [llength $sinks] \
      [dict get $entry gates] $highest $leaf_lowest $skew [expr {$highest - $lowest}] $worst_slew]
    if {$scene eq "slow" && $highest > $::env(CLOCK_MAX_INSERTION)} {
      fail [format "%s: insertion delay %.1f ps at SS, over %s ps" $port $highest $::env(CLOCK_MAX_INSERTION)]
    }
    if {$scene eq "slow" && $skew > $::env(CLOCK_MAX_SKEW)} {
      fail [format "%s: skew %.1f ps at SS, over %s ps" $port $skew $::env(CLOCK_MAX_SKEW)]
    }
  }
  say [format "%-9s buffers and inverters in the tree: %d" $port [dict get $entry repeaters]]
}
say "Latencies in ps from the clock port: insertion is the largest at any sink, min and skew are over\
registers and macros, and skew+gate counts the clock gates' own clock pins too. Slew is the largest at any\
pin of the tree, in ps."

# PASS-THROUGH REGISTERS
# Within one copy, the east output register launches into the west input
# register of the copy beside it, so their latencies must match.
say ""
say [format "%-12s %-5s %5s %17s %5s %17s %9s" "pass-through" scene west "west range" east "east range" "apart"]
foreach {name inputs outputs} $pass_throughs {
  set west [get_fanout -from [get_ports $inputs] -endpoints_only -flat -only_cells -trace_arcs all]
  set east [get_fanin -to [get_ports $outputs] -startpoints_only -flat -only_cells -trace_arcs all]
  foreach scene $scenes {
    set values {}
    foreach side {west east} {
      set list {}
      foreach cell [set $side] {
        set key [get_full_name $cell]
        if {[dict exists $latency $scene $key]} {
          lappend list [list [dict get $latency $scene $key] $key]
        }
      }
      dict set values $side [lsort -real -index 0 $list]
    }
    set west_list [dict get $values west]
    set east_list [dict get $values east]
    if {[llength $west_list] == 0 || [llength $east_list] == 0} {
      fail "$name at $scene: no clocked register found on the west or the east side"
      continue
    }
    lassign [lindex $west_list 0] west_low west_first
    lassign [lindex $west_list end] west_high west_last
    lassign [lindex $east_list 0] east_low east_first
    lassign [lindex $east_list end] east_high east_last
    if {$west_high - $east_low >= $east_high - $west_low} {
      set apart [expr {$west_high - $east_low}]
      set pair "$west_last and $east_first"
    } else {
      set apart [expr {$east_high - $west_low}]
      set pair "$east_last and $west_first"
    }
    say [format "%-12s %-5s %5d %8.1f..%-7.1f %5d %8.1f..%-7.1f %9.1f" $name $scene [llength $west_list] \
      $west_low $west_high [llength $east_list] $east_low $east_high $apart]
    if {$apart > $::env(CLOCK_MAX_PASS_THROUGH)} {
      fail [format "%s at %s: west input and east output registers are up to %.1f ps apart (%s), over %s ps" \
        $name $scene $apart $pair $::env(CLOCK_MAX_PASS_THROUGH)]
    }
  }
}
say "Apart is the largest latency difference between a west input and an east output register, in ps."

# SRAM CLOCK PINS
# With CLOCK_SRAM_WINDOW set, each SRAM clock pin of clk must arrive within
# that many ps of the mean of clk's registers, at each scene, and its slew
# must stay within CLOCK_SRAM_MAX_SLEW, the end of the macro's slew table.
if {[info exists ::env(CLOCK_SRAM_WINDOW)] && $::env(CLOCK_SRAM_WINDOW) ne ""} {
  set window $::env(CLOCK_SRAM_WINDOW)
  set slew_limit $::env(CLOCK_SRAM_MAX_SLEW)
  say [format "%-40s %-5s %9s %9s %7s" "SRAM clock pin" scene latency offset slew]
  set macros 0
  foreach scene $scenes {
    set registers {}
    set pins {}
    foreach sink [dict get $network clk sinks] {
      lassign $sink pin kind
      set name [get_full_name [$pin instance]]
      if {![dict exists $latency $scene $name]} {
        continue
      }
      if {$kind eq "register"} {
        lappend registers [dict get $latency $scene $name]
      } elseif {$kind eq "macro"} {
        lappend pins $pin
      }
    }
    if {[llength $registers] == 0 || [llength $pins] == 0} {
      fail "SRAM clock window at $scene: [llength $registers] registers and [llength $pins] SRAM clock pins of clk with a latency"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    foreach pin $pins {
      set name [get_full_name [$pin instance]]
      set offset [expr {[dict get $latency $scene $name] - $mean}]
      set value [slew $pin $scene]
      say [format "%-40s %-5s %9.1f %+9.1f %7.1f" [get_full_name $pin] $scene [dict get $latency $scene $name] \
        $offset $value]
      if {abs($offset) > $window} {
        fail [format "%s at %s: %+.1f ps from the registers' mean of %.1f ps, outside %s ps" [get_full_name $pin] \
          $scene $offset $mean $window]
      }
      if {$value eq "" || $value > $slew_limit} {
        fail "[get_full_name $pin] at $scene: slew '$value' ps, over $slew_limit ps"
      }
      incr macros
    }
  }
  say "Offsets are from the mean latency of clk's registers at the same scene; slews in ps."
}

# CLOCK SLEW LIMIT
# The SDC's own limits are judged by sign-off; this only reports them.
set limits [regexp -all -inline {set_max_transition[^\n]*-clock_path[^\n]*} [read [open $::env(CLOCK_SDC)]]]
if {[llength $limits] == 0} {
  say "The SDC sets no clock-path transition limit."
} else {
  say "The SDC's clock-path transition limits: [join $limits {; }]"
}

say ""
foreach failure $failures {
  say "FAIL: $failure"
}
say "check_clock_tree $mode: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
close $report
exit [expr {[llength $failures] ? 1 : 0}]
