set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 931 "no scan_en net to connect the scan flops to"
}

# the kit's scan flops have only QN, so DFFHQx4 gets its Q back through an
# inverter
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_([LRS]L?)$} $master_name -> edge drive vt]} {
    return [list SDF${edge}x${drive}_ASAP7_75t_$vt 0]
  }
  if {[regexp {^DFF([HL])Qx4_ASAP7_75t_([LRS]L?)$} $master_name -> edge vt]} {
    return [list SDF${edge}x4_ASAP7_75t_$vt 1]
  }
  return {}
}

set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name]} {
    continue
  }
  set twin [scan_twin $master_name]
  if {$twin eq {}} {
    utl::error FLW 932 "flop [$inst getName] of $master_name has no scan twin"
  }
  lassign $twin twin_name needs_inverter
  set twin_master [$db findMaster $twin_name]
  if {$twin_master eq "NULL"} {
    utl::error FLW 933 "scan flop $twin_name is not loaded"
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin_master $name]
  foreach pin {CLK D} {
    [$flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$flop findITerm SE] connect $scan_enable
  if {$needs_inverter && [dict exists $nets Q]} {
    set inverted_output [odb::dbNet_create $block "${name}_qn"]
    [$flop findITerm QN] connect $inverted_output
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_[lindex [split $twin_name _] end]] "${name}_q_inverter"]
    [$inverter findITerm A] connect $inverted_output
    [$inverter findITerm Y] connect [dict get $nets Q]
    incr inverted
  } elseif {[dict exists $nets QN]} {
    [$flop findITerm QN] connect [dict get $nets QN]
  }
  incr swapped
}
utl::info FLW 934 "swapped $swapped flops for scan flops, $inverted of them with an inverter on Q"
