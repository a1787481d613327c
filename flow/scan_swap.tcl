# SCAN FLOPS
# Every flop becomes an SDFH of the same drive and Vt. SDFH has only QN, as
# DFFHQN has, so those swap pin for pin. A DFFHQx4 gets an inverter after
# QN that drives its old Q net, which keeps the register's polarity. Scan in
# is left open here and wired by the stitching after global placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 921 "Library cell $name is not loaded."
  }
  return $master
}

set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    lappend flops [list $inst "SDFHx${drive}_ASAP7_75t_$vt" QN ""]
  } elseif {[regexp {^DFFHQx4_ASAP7_75t_(\w+)$} $master_name -> vt]} {
    lappend flops [list $inst "SDFHx4_ASAP7_75t_$vt" Q "INVx3_ASAP7_75t_$vt"]
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master_name] && ![regexp {^SDFH} $master_name]} {
    utl::error FLW 922 "[$inst getName] ($master_name) has no scan flop to become."
  }
}

set inverted 0
foreach flop $flops {
  lassign $flop old scan_name output inverter_name
  set name [$old getName]
  set d_net [[$old findITerm D] getNet]
  set clock_net [[$old findITerm CLK] getNet]
  set out_net [[$old findITerm $output] getNet]

  set new [odb::dbInst_create $block [find_master $scan_name] "${name}__scan"]
  odb::dbInst_destroy $old
  $new rename $name
  [$new findITerm D] connect $d_net
  [$new findITerm CLK] connect $clock_net
  [$new findITerm SE] connect $scan_enable

  if {$inverter_name eq ""} {
    if {$out_net ne "NULL"} {
      [$new findITerm QN] connect $out_net
    }
  } else {
    set qn_net [odb::dbNet_create $block "${name}__qn"]
    [$new findITerm QN] connect $qn_net
    if {$out_net ne "NULL"} {
      set inverter [odb::dbInst_create $block [find_master $inverter_name] "${name}__inv"]
      [$inverter findITerm A] connect $qn_net
      [$inverter findITerm Y] connect $out_net
    }
    incr inverted
  }
}
utl::info FLW 923 "Scan swap: [llength $flops] flops became SDFH, $inverted of them with an output inverter."
