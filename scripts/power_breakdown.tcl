# SETTINGS
foreach name {POWER_RUN POWER_LIBS POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "power_breakdown: FAIL, $name is not set"
    exit 1
  }
}
set run $::env(POWER_RUN)
set out $::env(POWER_OUT)
set spef $run/parasitics/TT.spef
foreach file [list {*}$::env(POWER_LIBS) $run/layout/final.odb $spef $run/power/ports.sdc $run/activity/activity.tcl] {
  if {![file isfile $file]} {
    puts "power_breakdown: FAIL, input $file is missing"
    exit 1
  }
}

# DESIGN
suppress_message STA 1212
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $run/layout/final.odb

# The SPEF names its own hierarchy divider, which the instance names must be read with.
set divider /
set header [open $spef]
for {set count 0} {$count < 50 && [gets $header line] >= 0} {incr count} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $header
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# The port loads are written in pF, while the ASAP7 libraries' own units are fF.
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc

# ACTIVITY
# The activity file keeps every pin's density and duty in ::so::activity,
# keyed by the name with dots for dividers, and sets them itself.
namespace eval ::so {}
source $run/activity/activity.tcl

proc pin_activity {pin} {
  set key [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($key)]} {
    return [lrange $::so::activity($key) 0 1]
  }
  return [lrange [get_property $pin activity] 0 1]
}

# INSTANCE POWER
# Every leaf instance with its kind flags, and every signal pin with its
# net and activity.
set scene [sta::cmd_scene]
set started [clock seconds]
set measured [open $out/measured.tsv w]
set pins [open $out/pins.tsv w]
puts $measured "instance\tcell\tflags\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
puts $pins "instance\tpin\tdirection\tclock\tnet\tdensity\tduty"
set registers {}
set memories {}
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set flags {}
  if {[$inst liberty_cell] ne "NULL"} {
    foreach flag {is_buffer is_inverter is_clock_gate is_memory} {
      if {[get_property $inst $flag]} {
        lappend flags [string range $flag 3 end]
      }
    }
  }
  set register 0
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd]} continue
    set net [$pin net]
    set net_name [expr {$net eq "NULL" ? "-" : [string map {\\ {}} [get_full_name $net]]}]
    set clock [get_property $pin is_clock]
    if {[get_property $pin is_register_clock]} {
      set register 1
      set clock 2
    }
    puts $pins [join [list $name [get_property $pin lib_pin_name] [get_property $pin direction] $clock $net_name \
      {*}[pin_activity $pin]] \t]
  }
  if {$register && "clock_gate" ni $flags} {
    lappend flags register
  }
  if {"register" in $flags} {
    lappend registers $inst
  } elseif {"memory" in $flags} {
    lappend memories $inst
  }
  puts $measured [join [list $name [get_property $inst ref_name] [expr {$flags eq {} ? "-" : [join $flags ,]}] \
    {*}[sta::instance_power $inst $scene]] \t]
}
close $measured
close $pins
set split [concat $registers $memories]
puts "power_breakdown: [llength $registers] registers and [llength $memories] macros, instance power in\
  [expr {[clock seconds] - $started}] s"

# NEIGHBOURS
# Instances that share a net with a sample of the registers, or with a
# macro, and are not split themselves must keep their power when the split
# instances lose their data activity.
foreach inst $split {
  set splitting($inst) 1
}
set step [expr {max(1, [llength $registers] / 20)}]
set sample $memories
for {set index 0} {$index < [llength $registers]} {incr index $step} {
  lappend sample [lindex $registers $index]
}
foreach inst $sample {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    foreach other [get_cells -quiet -of_objects [get_pins -quiet -of_objects [$pin net]]] {
      if {![info exists splitting($other)]} {
        set neighbours($other) [sta::instance_power $other $scene]
      }
    }
  }
}

# CLOCK PIN PART
# The data pins keep their duty, so that state-dependent clock pin power
# stays as it was, and only stop toggling.
foreach inst $split {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin is_clock]} continue
    sta::set_power_pin_activity $pin 0 [lindex [pin_activity $pin] 1]
  }
}
set clock_part [open $out/clock_part.tsv w]
puts $clock_part "instance\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst $split {
  puts $clock_part [join [list [string map {\\ {}} [get_full_name $inst]] {*}[sta::instance_power $inst $scene]] \t]
}
close $clock_part

set check [open $out/neighbours.tsv w]
puts $check "instance\tbefore_w\tafter_w"
foreach inst [array names neighbours] {
  puts $check [join [list [string map {\\ {}} [get_full_name $inst]] [lindex $neighbours($inst) 3] \
    [lindex [sta::instance_power $inst $scene] 3]] \t]
}
close $check
puts "power_breakdown: [array size neighbours] neighbours checked, done in [expr {[clock seconds] - $started}] s"
