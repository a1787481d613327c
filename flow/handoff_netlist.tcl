# The routed DEF as a netlist with every cell, taps, fillers and decaps
# included, and with the supply connections.
foreach lef $::env(CIE_LEFS) {
  read_lef $lef
}
read_def $::env(CIE_DEF)
write_verilog -include_pwr_gnd $::env(CIE_VERILOG)
