# usage: CHECK_DEF=<placed or routed DEF> [CHECK_UTILIZATION="low high"]
# openroad -exit scripts/check_floorplan.tcl
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source [file join [file dirname [info script]] read_layout.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {check message} {
  global failures
  incr failures
  puts "FAIL $check: $message"
}

proc pass {check message} {
  puts "PASS $check: $message"
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# flow settings
set settings {}
set config [open $flow_dir/config.mk]
while {[gets $config line] >= 0} {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string map [list {$(FLOW_DIR)} $flow_dir] [string trim $value]]
  }
}
close $config
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    fail settings "flow/config.mk has no $name"
    return ""
  }
  return [dict get $settings $name]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
if {$aspect >= 1.9 && $aspect <= 2.1} {
  pass outline [format "%.3f x %.3f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect]
} else {
  fail outline [format "aspect %.3f, not 1.9 to 2.1 with the long edges north and south" $aspect]
}

# utilization: standard cells, taps and macros over the core
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set range [expr {[info exists ::env(CHECK_UTILIZATION)] ? $::env(CHECK_UTILIZATION) : "30 52"}]
lassign $range low high
set figures [format "%.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization \
  [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]
report_figure utilization_pct [format %.2f $utilization]
if {$utilization >= $low && $utilization <= $high} {
  pass utilization "$figures, allowed $low to $high%"
} else {
  fail utilization "$figures, allowed $low to $high%"
}

# macros
# a pin edge must face another macro's pin edge across a channel, and a back
# may only abut another back
set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc pin_side {inst} {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" && [$iterm getSigType] ne "CLOCK"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} {
      incr west
    } elseif {[$pin xMax] == [$box xMax]} {
      incr east
    } else {
      return mixed
    }
  }
  if {$east == 0 && $west > 0} {
    return west
  }
  if {$west == 0 && $east > 0} {
    return east
  }
  return mixed
}
set counts {}
foreach inst $macros {
  dict incr counts [[$inst getMaster] getName]
}
if {[dict get $counts fakeram_256x128] == 16 && [dict get $counts fakeram7_256x34] == 8} {
  pass macros "16 data and 8 tag or reverse-index macros"
} else {
  fail macros "macro counts $counts"
}
set failures_before_macros $failures
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set master_name [[$inst getMaster] getName]
  if {![$inst isFixed]} {
    fail macros "$name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail orientation "$name is [$inst getOrient], not R0 or MY"
  }
  if {$master_name eq "fakeram_256x128" && [$core yMax] - [$box yMax] >= $row_height} {
    fail macros "$name is not in the row along the north core edge"
  }
  if {$master_name eq "fakeram7_256x34" && ([$box yMin] + [$box yMax]) / 2 >= $core_middle} {
    fail macros "$name is not in the south half"
  }
  set side [pin_side $inst]
  if {$side eq "mixed"} {
    fail orientation "$name has signal pins off a single vertical edge"
    continue
  }
  foreach edge {west east} {
    set nearest ""
    set gap -1
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
        continue
      }
      set distance [expr {$edge eq "west" ? [$box xMin] - [$other_box xMax] : [$other_box xMin] - [$box xMax]}]
      if {$distance >= 0 && ($gap < 0 || $distance < $gap)} {
        set gap $distance
        set nearest $other
      }
    }
    if {$edge eq $side} {
      if {$nearest eq "" || $gap < 4 * $halo_x} {
        fail orientation "pins of $name face no channel"
      } elseif {[pin_side $nearest] eq $edge} {
        fail orientation "pins of $name face the back of [$nearest getName]"
      }
    } elseif {$nearest ne "" && $gap > 0 && $gap < 2 * $halo_x} {
      fail halo [format "back of %s is %.3f um from %s" $name [um $gap] [$nearest getName]]
    } elseif {$nearest ne "" && $gap == 0 && [pin_side $nearest] ne $edge} {
      fail orientation "back of $name abuts the pins of [$nearest getName]"
    }
  }
}
if {$failures == $failures_before_macros} {
  pass orientation "every macro is R0 or MY and faces a channel with its pin edge"
}

# keep-outs, as blockages and, once the cells are legal, by the cells
set blocked 0
foreach macro $macros {
  set box [$macro getBBox]
  set want_x0 [expr {max([$box xMin] - $halo_x, [$core xMin])}]
  set want_y0 [expr {max([$box yMin] - $halo_y, [$core yMin])}]
  set want_x1 [expr {min([$box xMax] + $halo_x, [$core xMax])}]
  set want_y1 [expr {min([$box yMax] + $halo_y, [$core yMax])}]
  set found 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= $want_x0 && [$area yMin] <= $want_y0 && [$area xMax] >= $want_x1 && [$area yMax] >= $want_y1} {
      set found 1
    }
  }
  if {$found} {
    incr blocked
  } else {
    fail halo "no placement blockage covers the halo of [$macro getName]"
  }
}
set rows_y {}
foreach row [$block getRows] {
  dict set rows_y [[$row getBBox] yMin] 1
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cells 0
set off_site 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  incr cells
  lassign [$inst getLocation] x y
  if {![dict exists $rows_y $y] || ($x - [$core xMin]) % $site_width != 0} {
    incr off_site
  }
}
if {$off_site > 0} {
  puts "NOTE halo: $off_site of $cells cells are not on sites yet, so only the blockages were checked"
} else {
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set keep_out [$macro getBBox]
      if {[$box xMax] > [$keep_out xMin] - $halo_x && [$box xMin] < [$keep_out xMax] + $halo_x &&
          [$box yMax] > [$keep_out yMin] - $halo_y && [$box yMin] < [$keep_out yMax] + $halo_y} {
        incr intruders
        if {$intruders <= 5} {
          fail halo "[$inst getName] lies within the keep-out of [$macro getName]"
        }
      }
    }
  }
  if {$intruders > 5} {
    fail halo "$intruders cells within keep-outs in all"
  }
}
if {$blocked == [llength $macros] && ($off_site > 0 || $intruders == 0)} {
  pass halo [format "%.3f x %.3f um around every macro blocked%s" [um $halo_x] [um $halo_y] \
    [expr {$off_site > 0 ? "" : ", and no cell in it"}]]
}

# pins, with the table's positions scaled as the pin script scales them where
# CHECK_PIN_TABLE_DIE gives the die that the table was written for
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set scale_x 1.0
set scale_y 1.0
if {[info exists ::env(CHECK_PIN_TABLE_DIE)] && $::env(CHECK_PIN_TABLE_DIE) ne ""} {
  lassign $::env(CHECK_PIN_TABLE_DIE) table_width table_height
  set scale_x [expr {$die_width / $table_width}]
  set scale_y [expr {$die_height / $table_height}]
}
set expected {}
set table [open [setting PIN_TABLE]]
while {[gets $table line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line port edge layer first step
  if {$step eq ""} {
    set step 0
  }
  set bits [list $port]
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> name high low]} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend bits "$name\[$bit\]"
    }
  }
  set scale [expr {$edge in {south north} ? $scale_x : $scale_y}]
  if {$scale != 1.0} {
    set first [expr {$first * $scale}]
    set step [expr {$step * $scale}]
  }
  set position $first
  foreach bit $bits {
    dict set expected $bit [list $edge $layer $position]
    set position [expr {$position + $step}]
  }
}
close $table

proc expected_edge {name} {
  switch -glob $name {
    lsu_* - tlb_* - clk - rst_n { return south }
    l2_* { return north }
    axi_* - clk_axi_en { return west }
    scan_* { return east }
  }
  return ""
}

set pin_failures 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
    fail pins "$name has [llength $pins] pins"
    incr pin_failures
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMin] == [$die yMin]} {
    set edge south
    set along $x
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set along $x
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set along $y
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set along $y
  } else {
    fail pins "$name is not on the die edge"
    incr pin_failures
    continue
  }
  if {$edge ne [expected_edge $name]} {
    fail pins "$name is on the $edge edge, not the [expected_edge $name] edge"
    incr pin_failures
  }
  if {![dict exists $expected $name]} {
    fail pins "$name has no line in the pin table"
    incr pin_failures
    continue
  }
  lassign [dict get $expected $name] table_edge table_layer table_position
  set grid [$block findTrackGrid [$tech findLayer $table_layer]]
  set pattern [expr {$table_edge in {south north} ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}]
  lassign $pattern origin count track_step
  set target [expr {$origin + round(double(round($table_position * $dbu) - $origin) / $track_step) * $track_step}]
  if {$table_edge ne $edge || $table_layer ne $layer || $target != $along} {
    fail pins [format "%s is on %s %s at %.3f um, the table puts it on %s %s at %.3f um" \
      $name $edge $layer [um $along] $table_edge $table_layer [um $target]]
    incr pin_failures
  }
  if {$name in {clk rst_n} && abs($along - ([$die xMin] + [$die xMax]) / 2) > 5 * $dbu} {
    fail pins "$name is not at the south centre"
    incr pin_failures
  }
}
if {$pin_failures == 0} {
  pass pins "[dict size $expected] pins on their edge, layer and position from the pin table"
}

# routing layers
set top_layer [$tech findLayer [setting MAX_ROUTING_LAYER]]
set bottom_layer [$tech findLayer [setting MIN_ROUTING_LAYER]]
set signal_top [$tech findLayer M7]
if {$top_layer eq "NULL" || [$top_layer getRoutingLevel] > [$signal_top getRoutingLevel] || $bottom_layer eq "NULL"} {
  fail layers "the flow routes signals on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], not within M1 to M7"
} else {
  pass layers "the flow routes signals on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"
}
set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  $decoder begin [$net getWire]
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [$signal_top getRoutingLevel]} {
      incr high_wires
      if {$high_wires <= 5} {
        fail layers "net [$net getName] has a wire on [$layer getName]"
      }
      break
    }
  }
}
if {$high_wires == 0} {
  pass layers "no signal wire above M7"
}
foreach layer_name {M8 M9} {
  set found 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "POWER"} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
          set found 1
          break
        }
      }
    }
  }
  if {!$found} {
    fail grid "no VDD mesh on $layer_name"
  }
}

# scan
# chains are traced from scan_in through SI and QN to scan_out, past any
# buffers or inverters that repair added
set chain_count [setting SCAN_CHAINS]
set sync_pattern [expr {[info exists ::env(SCAN_SYNC_PATTERN)] ? $::env(SCAN_SYNC_PATTERN) : "*sync*"}]
# spare flops stay off the chains until a change uses them
set flops {}
set plain_flops 0
set stitched 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} {
    if {[$master isSequential]} {
      incr spare_flops
    }
    continue
  }
  if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
    dict set flops [$inst getName] 0
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      incr stitched
    }
  } elseif {[$master isSequential] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"} {
    incr plain_flops
  }
}
if {$plain_flops > 0} {
  fail scan "$plain_flops flops without scan"
} else {
  pass scan "[dict size $flops] scan flops, no flop without scan, $spare_flops spare registers and clock gates"
}

# buffers and inverters of the kit, clock and hold cells among them
proc repeater {inst} {
  set name [[$inst getMaster] getName]
  foreach pattern {BUF* INV* CKINV* HB*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# SI pins and scan outputs reached from a net through repeaters
proc reached {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[reached [$output getNet]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop [$inst getName]]
    }
  }
  return $found
}

if {$stitched == 0} {
  puts "NOTE scan: chains not stitched yet"
} else {
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [$bterm getNet]
    set length 0
    set last ""
    set ok 1
    while {1} {
      set next [reached $net]
      if {[llength $next] != 1} {
        fail chains "chain $chain branches or stops after [expr {$last eq "" ? "scan_in\[$chain\]" : $last}]: $next"
        set ok 0
        break
      }
      lassign [lindex $next 0] kind name
      if {$kind eq "port"} {
        if {$name ne "scan_out\[$chain\]"} {
          fail chains "chain $chain ends on $name"
          set ok 0
        }
        break
      }
      if {[dict get $flops $name] != 0} {
        fail chains "$name is in two chains"
        set ok 0
        break
      }
      dict set flops $name [expr {$chain + 1}]
      incr length
      set last $name
      set net [[[$block findInst $name] findITerm QN] getNet]
      if {$net eq "NULL"} {
        fail chains "chain $chain stops at $name"
        set ok 0
        break
      }
    }
    if {$ok && [string match $sync_pattern $last]} {
      fail chains "chain $chain ends on the synchronizer $last"
    }
    lappend lengths $length
  }
  set unchained 0
  dict for {name chain} $flops {
    if {$chain == 0} {
      incr unchained
    }
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$unchained > 0} {
    fail chains "$unchained scan flops in no chain"
  }
  if {$longest - $shortest > 1} {
    fail chains "chain lengths $lengths differ by more than one"
  }
  if {$unchained == 0 && $longest - $shortest <= 1} {
    pass chains "$chain_count chains of $lengths flops"
  }
}

# scan enable, its own tree to SE pins only
proc enable_loads {net depth loads_name repeaters_name} {
  upvar $loads_name loads
  upvar $repeaters_name repeaters
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[repeater $inst]} {
      incr repeaters
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          enable_loads [$output getNet] [expr {$depth + 1}] loads repeaters
        }
      }
    } else {
      lappend loads [list [$inst getName] [[$iterm getMTerm] getName]]
    }
  }
}
set loads {}
set repeaters 0
enable_loads [[$block findBTerm scan_en] getNet] 0 loads repeaters
set enable_failures 0
set enabled {}
foreach load $loads {
  lassign $load inst_name pin_name
  if {$pin_name ne "SE"} {
    incr enable_failures
    if {$enable_failures <= 5} {
      fail enable "scan_en reaches $inst_name/$pin_name"
    }
  }
  dict set enabled $inst_name 1
}
dict for {name chain} $flops {
  if {![dict exists $enabled $name]} {
    incr enable_failures
    if {$enable_failures <= 5} {
      fail enable "$name/SE is not on scan_en"
    }
  }
}
if {$enable_failures == 0} {
  pass enable "scan_en reaches [llength $loads] SE pins through $repeaters buffers"
}

# tie cells, each with a load
set unloaded_ties {}
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      incr loads [llength [$net getBTerms]]
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
    }
  }
  if {$loads == 0} {
    lappend unloaded_ties [$inst getName]
  }
}
if {[llength $unloaded_ties] > 0} {
  fail ties "[llength $unloaded_ties] tie cells drive nothing: [lrange $unloaded_ties 0 4]"
} else {
  pass ties "every tie cell has a load"
}

puts "check_floorplan: $failures failures"
if {$failures > 0} {
  exit 1
}
