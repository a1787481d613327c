# Spare groups first, then the chains, so that the spare flops are stitched.
source $::env(DESIGN_DIR)/spares.tcl
source $::env(DESIGN_DIR)/scan_stitch.tcl

# SPARES KEPT FROM REPAIR
# From here on no repair, buffering, resizing or tie fan-out step may use,
# move or remove a spare cell or its tie net. The flops are released for
# the tree builder only (flow/spare_cts.tcl).
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "$::env(CIE_SPARE_PREFIX)*" [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[string match "$::env(CIE_SPARE_PREFIX)*_tie_net" [$net getName]]} {
    $net setDoNotTouch 1
  }
}
utl::info FLW 1107 "Spare cells: $kept cells and their tie nets made dont_touch."
