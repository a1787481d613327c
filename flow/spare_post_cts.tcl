# SPARE FLOPS
# Kept from repair from here on, like the other spare cells
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "$::env(CIE_SPARE_PREFIX)*" [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    $inst setDoNotTouch 1
    incr count
  }
}
utl::info FLW 1106 "Spare cells: $count spare flops made dont_touch after the tree."
source $::env(DESIGN_DIR)/post_cts.tcl
