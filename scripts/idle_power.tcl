proc fail {message} {
  puts "idle_power: FAIL: $message"
  exit 1
}

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path]} { fail "input $path is missing" }
  if {[file size $path] == 0} { fail "input $path is empty" }
}

proc mw {watts} { format %.3f [expr {$watts * 1e3}] }

proc elapsed {} { expr {([clock milliseconds] - $::started) / 1000} }
set started [clock milliseconds]

if {[catch {

# INPUTS
set libs [need_env IDLE_LIBS]
set lefs [need_env IDLE_LEFS]
set def [need_env IDLE_DEF]
set spef [need_env IDLE_SPEF]
set sdc [need_env IDLE_SDC]
set vcd_path [need_env IDLE_VCD]
set sim_log [need_env IDLE_SIM_LOG]
set scope [need_env IDLE_SCOPE]
set report_path [need_env IDLE_REPORT]
set copies [need_env IDLE_COPIES]
set fixed_figures [need_env IDLE_FIXED_MW]
set unannotated_limit [need_env IDLE_MAX_UNANNOTATED]
foreach path [concat $libs $lefs [list $def $spef $sdc $sim_log]] { need_file $path }

# SIMULATION WINDOW
# The bench prints the window once the configuration has taken effect and
# the ports stayed quiet for all of it.
set window {}
set passed 0
set log [open $sim_log]
while {[gets $log line] >= 0} {
  if {[regexp {^IDLE WINDOW ([0-9.]+) ([0-9.]+) ([0-9]+)$} $line -> start_ns end_ns cycles]} {
    set window [list $start_ns $end_ns $cycles]
  }
  if {$line eq "IDLE PASS"} { set passed 1 }
  if {[string match "IDLE FAIL*" $line]} { puts $line }
}
close $log
if {$window eq "" || !$passed} {
  fail "the simulation did not reach the measurement window (log $sim_log)"
}
lassign $window start_ns end_ns cycles
if {![file isfile $vcd_path]} { fail "input $vcd_path is missing" }
set start_ps [expr {round($start_ns * 1000)}]
set end_ps [expr {round($end_ns * 1000)}]
set duration [expr {$end_ps - $start_ps}]
if {$duration <= 0} { fail "the window in $sim_log has no length" }

# ACTIVITY
# Toggle counts and high time of every net of the design scope, from the
# dump of the window. A bit counts half a toggle into or out of X or Z, and
# half of its unknown time as high.
set vcd [open $vcd_path]
set stack {}
set vars {}
while {[gets $vcd line] >= 0} {
  set line [string trim $line]
  if {[regexp {^\$scope\s+\S+\s+(\S+)} $line -> name]} {
    lappend stack $name
  } elseif {[string match {$upscope*} $line]} {
    set stack [lrange $stack 0 end-1]
  } elseif {[regexp {^\$var\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s*(\[(-?\d+)(:(-?\d+))?\])?\s*\$end} $line \
               -> kind width id name - msb - lsb]} {
    if {[join $stack /] ne $scope || $kind ni {wire reg}} continue
    if {$width == 1} {
      lappend vars $id [list $name]
    } else {
      if {$msb eq ""} { fail "$vcd_path: vector $name has no range" }
      if {$lsb eq ""} { set lsb $msb }
      set step [expr {$msb >= $lsb ? -1 : 1}]
      set names {}
      for {set index $msb} {1} {incr index $step} {
        lappend names "$name\[$index\]"
        if {$index == $lsb} break
      }
      lappend vars $id $names
    }
  } elseif {[string match {$enddefinitions*} $line]} {
    break
  }
}
if {![llength $vars]} { fail "no activity: $vcd_path holds no signal under $scope" }

# Bits by key: the id for a scalar, id/position (from the left) for a vector
array set size_of {}
foreach {id names} $vars {
  set size_of($id) [llength $names]
}

set now -1
set first_stamp -1
set changes 0
while {[gets $vcd line] >= 0} {
  set first [string index $line 0]
  if {$first eq "#"} {
    set now [string range $line 1 end]
    if {$first_stamp < 0} { set first_stamp $now }
    continue
  }
  if {$first eq "\$" || $first eq ""} continue
  if {$first eq "b" || $first eq "B"} {
    lassign [split [string range $line 1 end] " "] bits id
    if {![info exists size_of($id)]} continue
    set size $size_of($id)
    if {[string length $bits] < $size} {
      set fill [expr {[string index $bits 0] in {x X z Z} ? [string index $bits 0] : "0"}]
      set bits "[string repeat $fill [expr {$size - [string length $bits]}]]$bits"
    }
    set updates {}
    for {set position 0} {$position < $size} {incr position} {
      lappend updates "$id/$position" [string tolower [string index $bits $position]]
    }
  } else {
    set id [string range $line 1 end]
    if {![info exists size_of($id)]} continue
    set updates [list $id [string tolower $first]]
  }
  if {$now < 0} { fail "$vcd_path: a value comes before the first time" }
  foreach {key value} $updates {
    if {$value eq "z"} { set value x }
    if {![info exists level($key)]} {
      set level($key) $value
      set since($key) $now
      set high($key) 0
      set unknown($key) 0
      set halves($key) 0
      continue
    }
    set old $level($key)
    if {$old eq $value} continue
    set span [expr {$now - $since($key)}]
    if {$old eq "1"} { incr high($key) $span } elseif {$old eq "x"} { incr unknown($key) $span }
    incr halves($key) [expr {$old eq "x" || $value eq "x" ? 1 : 2}]
    set level($key) $value
    set since($key) $now
    incr changes
  }
}
close $vcd

if {![array size level]} { fail "no activity: $vcd_path holds no values" }
if {abs($first_stamp - $start_ps) > 1 || $now > $end_ps} {
  fail "$vcd_path runs from $first_stamp to $now ps, outside the window of $start_ps to $end_ps ps"
}

# Density in toggles per ps, duty as a share of the window, by net name
set toggling_nets 0
set unknown_nets 0
foreach {id names} $vars {
  set size [llength $names]
  for {set position 0} {$position < $size} {incr position} {
    if {$size == 1} { set key $id } else { set key "$id/$position" }
    if {![info exists level($key)]} continue
    set span [expr {$end_ps - $since($key)}]
    set high_time $high($key)
    set unknown_time $unknown($key)
    if {$level($key) eq "1"} { incr high_time $span } elseif {$level($key) eq "x"} { incr unknown_time $span }
    set toggles [expr {$halves($key) / 2.0}]
    set net [lindex $names $position]
    set activity($net) [list [expr {$toggles / $duration}] \
                         [expr {min(1.0, ($high_time + 0.5 * $unknown_time) / double($duration))}] $toggles]
    if {$toggles > 0} { incr toggling_nets }
    if {$unknown_time >= $duration} { incr unknown_nets }
  }
}
puts "Activity of [array size activity] nets from $vcd_path at [elapsed] s, $changes changes, $toggling_nets nets toggling"

# DESIGN
foreach lib $libs { read_liberty $lib }
foreach lef $lefs { read_lef $lef }
read_def $def
read_spef $spef
# Drivers without parasitics are allowed only on nets with nothing to
# drive, such as the unused outputs of spare cells.
set parasitics_report [file rootname $report_path].parasitics
report_parasitic_annotation -report_unannotated > $parasitics_report
set parasitics_file [open $parasitics_report]
set parasitics_text [read $parasitics_file]
close $parasitics_file
if {![regexp {Found (\d+) unannotated drivers} $parasitics_text -> drivers_without_parasitics]
    || ![regexp {Found (\d+) partially unannotated drivers} $parasitics_text -> drivers_partial]} {
  fail "report_parasitic_annotation in $parasitics_report not read"
}
set drivers_with_loads 0
foreach line [split $parasitics_text \n] {
  if {![regexp {^\s+(\S+)$} $line -> driver]} continue
  set pin [get_pins -quiet $driver]
  if {$pin ne ""} {
    if {[$pin net] eq "NULL"} continue
    set net [get_nets -of_objects $pin]
  } elseif {[get_ports -quiet $driver] ne ""} {
    set net [get_nets -quiet $driver]
  } else {
    fail "driver $driver of $parasitics_report not found"
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr drivers_with_loads
  }
}
set drivers_missing [expr {$drivers_with_loads + $drivers_partial}]
set nets_total [llength [get_nets *]]
if {100.0 * $drivers_missing / $nets_total > $unannotated_limit} {
  fail "$drivers_missing of $nets_total nets with loads lack parasitics from $spef, or have them in part"
}
puts "Design read at [elapsed] s, $drivers_without_parasitics drivers without parasitics, $drivers_missing of them with loads"
# The functional constraints, with the tree's clocks propagated
set ::clock_tree_built 1
source $sdc

puts "Constraints read at [elapsed] s"

# The dump and the constraints must agree on the core clock.
set core_clock [get_clocks clk]
set period_ps [get_property $core_clock period]
if {![info exists activity(clk)]} { fail "no activity: $vcd_path has no clk" }
set clock_density [lindex $activity(clk) 0]
if {abs($clock_density * $period_ps / 2.0 - 1.0) > 0.01} {
  fail "clk toggles every [format %.2f [expr {2.0 / $clock_density}]] ps in the dump, and the constraints give $period_ps ps"
}

# ANNOTATION
# Every pin of a net takes the net's activity. Input ports other than the
# clocks take it as well.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set pins_total 0
set pins_from_dump 0
set nets_missing {}
foreach net [get_nets *] {
  set name [get_full_name $net]
  set pins [get_pins -quiet -of_objects $net]
  set pins [lsearch -all -inline -not -exact [lmap pin $pins {expr {[$pin is_pwr_gnd] ? "" : $pin}}] ""]
  incr pins_total [llength $pins]
  if {![info exists activity($name)]} {
    if {[llength $pins]} { lappend nets_missing $name }
    continue
  }
  lassign $activity($name) density duty
  if {[llength $pins]} {
    set_power_activity -pins $pins -density $density -duty $duty
    incr pins_from_dump [llength $pins]
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input" && [get_full_name $port] ni $clock_ports} {
      set_power_activity -input_ports $port -density $density -duty $duty
    }
  }
}
if {$pins_from_dump == 0} { fail "no activity annotated: no net of $def is in $vcd_path" }

# The power engine must use the dumped activity. Pins that it gives another
# density (apart by more than 1% and 1e5 toggles per second) count as
# unannotated. Its densities are per second.
set pins_differing 0
set differing_examples {}
set macro_data_toggles 0
foreach net [get_nets *] {
  set name [get_full_name $net]
  if {![info exists activity($name)]} continue
  set density [expr {[lindex $activity($name) 0] * 1e12}]
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[$pin is_pwr_gnd]} continue
    set used [lindex [get_property $pin activity] 0]
    if {abs($used - $density) > max(0.01 * $density, 1e5)} {
      incr pins_differing
      if {[llength $differing_examples] < 5} { lappend differing_examples "[get_full_name $pin] $used/$density" }
    }
  }
}
# SRAM pins other than the clock must be quiet for the macro group's
# internal power to be that of the clock pins.
set macros {}
foreach lib_cell [get_lib_cells -quiet -filter "is_memory==1" */*] {
  lappend macros {*}[get_cells -quiet -filter "ref_name==[get_property $lib_cell name]" *]
}
if {![llength $macros]} { fail "$def holds no SRAM" }
foreach macro $macros {
  foreach pin [get_pins -quiet -of_objects $macro] {
    if {[$pin is_pwr_gnd] || [get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] eq "clk"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [info exists activity([get_full_name $net])]} {
      set macro_data_toggles [expr {$macro_data_toggles + [lindex $activity([get_full_name $net]) 2]}]
    }
  }
}

puts "Activity set and compared at [elapsed] s"
set pins_missing [expr {$pins_total - $pins_from_dump}]
set pins_unannotated [expr {$pins_missing + $pins_differing}]
set unannotated_share [expr {$pins_total ? 100.0 * $pins_unannotated / $pins_total : 100.0}]
puts "Pins $pins_total, $pins_from_dump from the dump, $pins_missing on [llength $nets_missing] nets not in it,\
      $pins_differing with another activity in the power engine"
foreach example $differing_examples { puts "  differing: $example" }
foreach net [lrange $nets_missing 0 9] { puts "  not in the dump: $net" }

# POWER
set power_report [file rootname $report_path].power
report_power -digits 6 > $power_report
set groups {}
set report_file [open $power_report]
while {[gets $report_file line] >= 0} {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S*%?\s*$} $line \
         -> group internal switching leakage total]} {
    foreach value [list $internal $switching $leakage $total] {
      if {![string is double -strict $value]} { fail "report_power line not read: $line" }
    }
    dict set groups $group [list $internal $switching $leakage $total]
  }
}
close $report_file
foreach group {Sequential Combinational Clock Macro Total} {
  if {![dict exists $groups $group]} { fail "report_power in $power_report gives no $group line" }
}
set total [lindex [dict get $groups Total] 3]
set sum 0.0
foreach group {Sequential Combinational Clock Macro Pad} {
  if {[dict exists $groups $group]} { set sum [expr {$sum + [lindex [dict get $groups $group] 3]}] }
}
if {$total <= 0 || abs($sum - $total) > 0.001 * $total} { fail "the groups of $power_report do not add up to its total" }

# FIXED FIGURES
# Sign-off adds a fixed figure for each SRAM to its workload power.
array set fixed {}
foreach entry $fixed_figures {
  lassign [split $entry =] master figure
  set fixed($master) $figure
}
array set masters {}
foreach macro $macros {
  set master [get_property $macro ref_name]
  if {![info exists fixed($master)]} { fail "no fixed figure is given for $master" }
  incr masters($master)
}
set fixed_mw 0.0
set fixed_lines {}
foreach master [lsort [array names masters]] {
  set fixed_mw [expr {$fixed_mw + $masters($master) * $fixed($master)}]
  lappend fixed_lines [format "  %-18s %2d x %4.1f mW" $master $masters($master) $fixed($master)]
}

# REPORT
set instances_mw [expr {$total * 1e3}]
set with_fixed_mw [expr {$instances_mw + $fixed_mw}]
lassign [dict get $groups Macro] macro_internal macro_switching macro_leakage macro_total
set macro_label [expr {$macro_data_toggles == 0 ? "SRAM clock pins" : "SRAM pins"}]
set report [open $report_path w]
puts $report "Idle power at TT"
puts $report ""
puts $report "def      $def"
puts $report "spef     $spef"
puts $report "         $drivers_without_parasitics drivers without parasitics, $drivers_missing of them with loads"
puts $report "window   $cycles cycles of clk, [format %.1f [expr {$duration / 1000.0}]] ns from [format %.1f $start_ns] ns"
puts $report "nets     [array size activity] in the dump, $toggling_nets toggling, $unknown_nets unknown (X) throughout"
puts $report [format "pins     %d, of which %d (%.3f%%) without the simulated activity (limit %s%%)" \
                $pins_total $pins_unannotated $unannotated_share $unannotated_limit]
puts $report ""
puts $report [format "%-14s %10s %10s %10s %10s" group internal switching leakage "total mW"]
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $groups $group]} continue
  lassign [dict get $groups $group] internal switching leakage group_total
  puts $report [format "%-14s %10s %10s %10s %10s" $group [mw $internal] [mw $switching] [mw $leakage] [mw $group_total]]
}
puts $report ""
puts $report "Breakdown (mW)"
puts $report [format "  %-18s %8s" "$macro_label" [mw [expr {$macro_internal + $macro_switching}]]]
puts $report [format "  %-18s %8s" "SRAM leakage" [mw $macro_leakage]]
puts $report [format "  %-18s %8s" "clock tree" [mw [lindex [dict get $groups Clock] 3]]]
puts $report [format "  %-18s %8s" "registers" [mw [lindex [dict get $groups Sequential] 3]]]
puts $report [format "  %-18s %8s" "other" [mw [lindex [dict get $groups Combinational] 3]]]
puts $report ""
puts $report "Fixed figures of the SRAMs"
foreach line $fixed_lines { puts $report $line }
puts $report [format "  %-18s %13.1f mW" total $fixed_mw]
puts $report ""
puts $report [format "%-22s %10s %14s" "idle power (mW)" "one copy" "$copies copies"]
puts $report [format "%-22s %10.2f %14.2f" "instances only" $instances_mw [expr {$copies * $instances_mw}]]
puts $report [format "%-22s %10.2f %14.2f" "with fixed figures" $with_fixed_mw [expr {$copies * $with_fixed_mw}]]
close $report

if {$unannotated_share > $unannotated_limit} {
  fail [format "%.3f%% of the pins lack the simulated activity, more than %s%%" $unannotated_share $unannotated_limit]
}

} error]} {
  fail "stopped: $error"
}

set report [open $report_path]
puts [read -nonewline $report]
close $report
puts "idle_power: PASS"
