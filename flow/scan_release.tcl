# SCAN ENABLE TREE
# The tree was dont_touch through global placement. From here on repair may
# size and buffer it like any other net. The walk goes through every cell
# with one input and one output, since placement may have put inverters in
# front of the tree.
proc single_stage {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

set block [ord::get_db_block]
set pending [list [[$block findBTerm scan_en] getNet]]
set released 0
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [single_stage $inst]} {
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        incr released
      }
      lappend pending [[$inst getFirstOutput] getNet]
    }
  }
}
utl::info FLW 941 "Scan enable tree: $released buffers released for repair."
