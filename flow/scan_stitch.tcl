set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# first placement
# with the pins fixed the flow skips its own placement here, and the chains
# need the flops' locations
global_placement -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# scan flops by location
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL" && [[$inst getMaster] findMTerm SE] ne "NULL"} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set total [llength $flops]
if {$total < $chain_count} {
  utl::error FLW 941 "$total scan flops for $chain_count chains"
}

# chains
# one band of equal count for each chain, south to north. A chain runs west
# along the upper half of its band and back east along the lower half, to
# start and end at the scan ports on the east edge.
set flops [lsort -real -index 2 $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set band [lrange $flops $start [expr {$start + $size - 1}]]
  incr start $size
  set half [expr {$size / 2}]
  set lower [lsort -real -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set upper [lsort -real -decreasing -index 1 [lrange $band $half end]]
  lappend chains [concat $upper $lower]
}

# a chain must not end on a synchronizer, so one found last trades places
# with the nearest flop before it that is none
set sync_pattern [expr {[info exists ::env(SCAN_SYNC_PATTERN)] ? $::env(SCAN_SYNC_PATTERN) : "*sync*"}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set last [expr {[llength $order] - 1}]
  if {[string match $sync_pattern [[lindex $order $last 0] getName]]} {
    for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
      if {![string match $sync_pattern [[lindex $order $other 0] getName]]} {
        set end_flop [lindex $order $last]
        lset order $last [lindex $order $other]
        lset order $other $end_flop
        break
      }
    }
    lset chains $chain $order
  }
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 942 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# the scan outputs come tied low from the netlist, through a buffer that
# synthesis puts between the tie cell and the port. Once the port moves to its
# chain, the buffer and the tie cell behind it go, or the tie is left driving
# nothing.
proc sweep_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach driver $drivers {
    set master_name [[$driver getMaster] getName]
    if {![string match TIE* $master_name] && ![string match BUF* $master_name] && ![string match INV* $master_name]} {
      utl::error FLW 944 "scan output tie: [$driver getName] ($master_name) is neither a tie cell nor a repeater"
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    sweep_unloaded $input
  }
}

proc attach_output {block port_name net} {
  set bterm [$block findBTerm $port_name]
  set old_net [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old_net ne "NULL"} {
    sweep_unloaded $old_net
  }
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach entry [lindex $chains $chain] {
    set inst [lindex $entry 0]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $block $inst]
  }
  attach_output $block "scan_out\[$chain\]" $previous
  utl::info FLW 943 "scan chain $chain: [llength [lindex $chains $chain]] flops"
}

# spare cells, placed from this first placement of the logic
source $::env(SPARES_TCL)
