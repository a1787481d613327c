read_db $::env(CIE_DB)
write_def $::env(CIE_DEF)

# The netlist for the equivalence check leaves out the taps, which carry no
# logic.
if {[info exists ::env(CIE_VERILOG)]} {
  write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(CIE_VERILOG)
}
