# ARGUMENTS
foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} { error "synth.tcl: expected name=value, got '$word'" }
  set arg($key) $value
}
foreach key {top files libs macro_libs sdc out threads} {
  if {![info exists arg($key)]} { error "synth.tcl: $key= is missing" }
}
foreach key {params include} {
  if {![info exists arg($key)]} { set arg($key) {} }
}
set out $arg(out)
set_thread_count $arg(threads)

# LIBRARIES
# Standard cells first, since the first file sets the units (ps, fF); the SRAMs' own
# views are in ns and pF.
foreach lib $arg(libs) { read_liberty $lib }
foreach lib $arg(macro_libs) { read_liberty $lib }

# Plain rising-edge flops only, so that each has a scan twin. DFFHQx4 has none.
set_dont_use {DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
# Flops are LVT, as the clock buffers are, for the clock-to-output time and
# one flavour on the clock pins.
set_dont_use {DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL}
# The clock gate wrapper instantiates this one.
unset_dont_use ICGx1_ASAP7_75t_L

# SOURCES
set read_options [list -top $arg(top)]
foreach param $arg(params) { lappend read_options -parameter $param }
foreach folder $arg(include) { lappend read_options -include $folder }
read_rtl {*}$read_options {*}$arg(files)

# Registers keep their names and their polarity, for the equivalence check and the
# register-level RTL comparison at sign-off.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $arg(sdc)
# Port budgets count from the registers' mean clock arrival, so the tree gives an
# input no extra time. A latency of zero keeps the estimate from crediting it.
set_clock_latency 0 [all_clocks]

# SYNTHESIS
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.rpt
report_cell_usage -flat > $out/cell_usage.rpt
report_checks -path_count 4 > $out/timing.rpt
report_worst_slack -max > $out/slack.rpt
report_self_check > $out/self_check.rpt

# Cell counts by kind and threshold voltage
set total 0
set flops 0
set macros 0
set clock_gates 0
array set by_vt {L 0 R 0 SL 0}
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  incr total
  if {[string match DFF* $ref] || [string match SDF* $ref]} { incr flops }
  if {[string match fakeram* $ref]} { incr macros; continue }
  if {[string match ICG* $ref]} { incr clock_gates }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $ref -> vt]} { incr by_vt($vt) }
}
set report [open $out/cells.rpt w]
puts $report "top        $arg(top)"
puts $report "parameters [expr {[llength $arg(params)] ? [join $arg(params)] : {default}}]"
puts $report "cells      $total"
puts $report "flops      $flops"
puts $report "macros     $macros"
puts $report "clock_gates $clock_gates"
foreach vt {L R SL} { puts $report [format "vt_%-7s %d" $vt $by_vt($vt)] }
puts $report "worst_slack_ps [worst_slack -max]"
close $report

write_netlist $out/$arg(top).v
