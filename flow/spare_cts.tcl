# SPARE FLOPS
# The tree builder stops on a dont_touch sink, so the spare flops are
# released here and made dont_touch again after the tree (flow/spare_post_cts.tcl).
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "$::env(CIE_SPARE_PREFIX)*" [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    $inst setDoNotTouch 0
  }
}
source $::env(DESIGN_DIR)/cts.tcl
