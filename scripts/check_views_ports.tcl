# DESIGN
# The layout is read from its database with its SPEF, a view through a
# netlist that holds one copy of it.
foreach library $::env(CIE_LIBS) {
  read_liberty $library
}
if {$::env(CIE_DB) ne ""} {
  read_db $::env(CIE_DB)
} else {
  read_verilog $::env(CIE_NETLIST)
  link_design $::env(CIE_TOP)
}

# The SDC is read as before the tree, so that its port delays have no
# reference pin and can be replaced below. The clocks are then propagated.
read_sdc $::env(CIE_SDC)
set_propagated_clock [all_clocks]
if {$::env(CIE_SPEF) ne ""} {
  read_spef $::env(CIE_SPEF)
}

# BOUNDS THAT IGNORE CLOCK LATENCY
# A view's setup arc always counts the block's clock latency, so the bound
# of these ports is taken off on both sides and their plain setup compared.
set latency_free [get_ports -quiet $::env(CIE_LATENCY_FREE_PORTS)]
if {[llength $latency_free] > 0} {
  unset_path_exceptions -setup -from $latency_free
}

# PORT TIMING
# Each port is timed at zero external delay against one clock at a time,
# and its worst slack is written, once for each input slew in
# CIE_INPUT_SLEWS (on the clock ports too). The clock edge, uncertainty
# and derates are alike on both sides, so slacks compare as the views'
# arcs do.
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set clocks [all_clocks]
foreach clock $clocks {
  unset_input_delay -clock $clock $inputs
  unset_output_delay -clock $clock $outputs
}

set srams [get_cells -quiet -filter "ref_name =~ fakeram*" *]
set sram_inputs [get_pins -quiet -of_objects $srams -filter "direction == input"]
set sram_outputs [get_pins -quiet -of_objects $srams -filter "direction == output"]

# Paths from an input straight to an output, such as the scan enable's
# through the gates at the scan outputs, are timed on their own below, so
# that the rows of each port hold only its register paths.
set_false_path -from $inputs -to $outputs

set table [open $::env(CIE_TABLE) w]
puts $table "port clock check slew_ps slack_ps"
foreach slew $::env(CIE_INPUT_SLEWS) {
  set_input_transition $slew [all_inputs]
  foreach clock $clocks {
    set clock_name [get_name $clock]
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs

    foreach port $inputs {
      foreach {delay check} {max setup min hold} {
        foreach end [find_timing_paths -from $port -to $clock -path_delay $delay] {
          puts $table [format "%s %s %s %s %.2f" [get_full_name $port] $clock_name $check $slew \
            [get_property $end slack]]
        }
      }
    }
    foreach port $outputs {
      foreach {delay check} {max late min early} {
        foreach end [find_timing_paths -from $clock -to $port -path_delay $delay] {
          puts $table [format "%s %s %s %s %.2f" [get_full_name $port] $clock_name $check $slew \
            [get_property $end slack]]
        }
      }
    }

    # Port paths that meet an SRAM pin, whose views are typical only. The
    # count of all paths into the SRAMs shows that the search itself works.
    if {[llength $sram_inputs] > 0} {
      set all [find_timing_paths -to $sram_inputs -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1]
      set from_ports [find_timing_paths -from $inputs -to $sram_inputs -path_delay min_max \
        -unconstrained -group_path_count 100000 -endpoint_path_count 1]
      set to_ports [find_timing_paths -through $sram_outputs -to $outputs -path_delay min_max \
        -unconstrained -group_path_count 100000 -endpoint_path_count 1]
      puts $table "* $clock_name sram_all $slew [llength $all]"
      puts $table "* $clock_name sram_in $slew [llength $from_ports]"
      puts $table "* $clock_name sram_out $slew [llength $to_ports]"
    }

    unset_input_delay -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
  }
}

# INPUT TO OUTPUT
# One row for each pair that has a path, as the port 'INPUT->OUTPUT'.
unset_path_exceptions -from $inputs -to $outputs
foreach slew $::env(CIE_INPUT_SLEWS) {
  set_input_transition $slew [all_inputs]
  foreach clock $clocks {
    set clock_name [get_name $clock]
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    foreach port $inputs {
      foreach {delay check} {max through_max min through_min} {
        foreach end [find_timing_paths -from $port -to $outputs -path_delay $delay \
          -group_path_count 100000 -endpoint_path_count 1] {
          set output [get_full_name [get_property $end endpoint]]
          puts $table [format "%s %s %s %s %.2f" "[get_full_name $port]->$output" $clock_name $check $slew \
            [get_property $end slack]]
        }
      }
    }
    unset_input_delay -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
  }
}
close $table
puts "Port timing written to $::env(CIE_TABLE)."
