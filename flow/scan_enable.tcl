set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# scan enable tree, leaves on a 12 um grid and branches on a 60 um grid
set leaf_bin [expr {12 * $dbu}]
set branch_bin [expr {60 * $dbu}]
set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
set branch_master [$db findMaster BUFx8_ASAP7_75t_L]

# timing-driven placement may already have buffered the net with buffers or
# inverter pairs, and the flow buffers the port, so all of them go first
proc collect_loads {net inverted repeaters_name} {
  upvar $repeaters_name repeaters
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set inverter [expr {[string match INV* $master_name] || [string match CKINV* $master_name]}]
    if {$inverter || [string match BUF* $master_name] || [string match HB* $master_name]} {
      lappend repeaters $inst
      set next [expr {$inverter ? !$inverted : $inverted}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[collect_loads [$output getNet] $next repeaters]
        }
      }
    } elseif {$inverted} {
      utl::error FLW 953 "[$inst getName] takes the scan enable inverted"
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set root_net [[$block findBTerm scan_en] getNet]
set old_buffers {}
set sinks [collect_loads $root_net 0 old_buffers]
foreach iterm $sinks {
  $iterm disconnect
}
set old_nets {}
foreach buffer $old_buffers {
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend old_nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $buffer
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}

proc bin_of {x y size} {
  return [list [expr {$x / $size}] [expr {$y / $size}]]
}

proc centre_of {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# A net that shares its buffer's name makes the SPEF's inner nodes (net:N)
# read as that buffer's pins, so the two names differ.
proc add_buffer {block master name x y input_net} {
  set buffer [odb::dbInst_create $block $master $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $buffer $output_net]
}

# leaves, at most 32 loads each
set max_leaf_loads 32
set bins {}
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  dict lappend bins [bin_of [$box xMin] [$box yMin] $leaf_bin] [list $iterm [$box xMin] [$box yMin]]
}
set leaves {}
dict for {bin members} $bins {
  set members [lsort -integer -index 1 $members]
  set groups [expr {([llength $members] + $max_leaf_loads - 1) / $max_leaf_loads}]
  set size [expr {([llength $members] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set iterms {}
    foreach member [lrange $members [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
      lappend iterms [lindex $member 0]
    }
    dict set leaves [list {*}$bin $group] $iterms
  }
}

# branches, one for each square that holds leaves
set branches {}
dict for {bin iterms} $leaves {
  lassign [centre_of $iterms] x y
  dict lappend branches [bin_of $x $y $branch_bin] [list $x $y $iterms]
}

# root buffer inside the core next to the port
set core [$block getCoreArea]
lassign [[$block findBTerm scan_en] getFirstPinLocation] found port_x port_y
set root_x [expr {min(max($port_x, [$core xMin]), [$core xMax] - [$branch_master getWidth])}]
set root_y [expr {min(max($port_y, [$core yMin]), [$core yMax] - [$branch_master getHeight])}]
lassign [add_buffer $block $branch_master scan_enable_root $root_x $root_y $root_net] root sink_net

set leaf_count 0
set branch_count 0
dict for {bin members} $branches {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 0]
    incr sum_y [lindex $member 1]
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  lassign [add_buffer $block $branch_master "scan_enable_branch_$branch_count" $x $y $sink_net] branch branch_net
  incr branch_count
  foreach member $members {
    lassign $member x y iterms
    set leaf_net [lindex [add_buffer $block $leaf_master "scan_enable_leaf_$leaf_count" $x $y $branch_net] 1]
    incr leaf_count
    foreach iterm $iterms {
      $iterm connect $leaf_net
    }
  }
}
utl::info FLW 951 "scan enable tree: [llength $sinks] loads, $leaf_count leaves, $branch_count branches,\
  [llength $old_buffers] earlier buffers removed"

global_connect
