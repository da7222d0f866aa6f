# the flow sources this inside a procedure, and the procedures below share these
global db spare_kinds icg_master tie_master pitch rows_by_y row_height taken near near_bins
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cluster contents: kind, master, count in a control cluster, count in a
# cluster over other logic
set spare_kinds {
  inv   INVx2_ASAP7_75t_R   2 1
  buf2  BUFx2_ASAP7_75t_R   1 1
  buf4  BUFx4_ASAP7_75t_R   1 1
  nand2 NAND2x1_ASAP7_75t_R 2 1
  nor2  NOR2x1_ASAP7_75t_R  2 1
  aoi21 AOI21x1_ASAP7_75t_R 1 1
  oai21 OAI21x1_ASAP7_75t_R 1 1
  aoi22 AOI22x1_ASAP7_75t_R 1 1
  oai22 OAI22x1_ASAP7_75t_R 1 1
  ao22  AO22x1_ASAP7_75t_R  1 1
  xor2  XOR2x1_ASAP7_75t_R  1 1
  flop  SDFHx1_ASAP7_75t_R  2 1
}
set icg_master [$db findMaster ICGx1_ASAP7_75t_R]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# control registers: the arbiter, the line buffers and miss queue, the alias
# path, the flush walk, the register block and the pending loads, without the
# data registers beside them. These are release 1.1's patterns, which the base
# layout keeps; they leave out the register block's read data, the event
# counters and the restart's pending loads.
set control_pattern {^(arbiter|flush|regs|pipeline|miss_unit|pending_loads)\.}
set data_pattern {data|evict_upper|_stage}
# The production layout's patterns take those in (design review R15), and the
# compact layout keeps them.
set control_pattern_production {^(arbiter|flush|regs|pipeline|miss_unit|counters|restart\.pending_loads)\.}
set data_pattern_production {[._]data|evict_upper|_stage}
if {[info exists ::env(L1D_LAYOUT)] && $::env(L1D_LAYOUT) in {production compact}} {
  set control_pattern $control_pattern_production
  set data_pattern $data_pattern_production
}

set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set sparse_step $::env(SPARE_SPARSE_STEP)
set control_min $::env(SPARE_CONTROL_MIN)
set icg_spacing [expr {round($::env(SPARE_ICG_SPACING) * $dbu)}]

# control registers by bin, from the first placement
set core [$block getCoreArea]
set bins_x [expr {([$core dx] + $pitch - 1) / $pitch}]
set bins_y [expr {([$core dy] + $pitch - 1) / $pitch}]
set control_count {}
proc bin_of {inst} {
  global pitch
  set core [[ord::get_db_block] getCoreArea]
  set box [$inst getBBox]
  return [list [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $pitch}] \
    [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $pitch}]]
}
proc bin_value {counts bin} {
  return [expr {[dict exists $counts $bin] ? [dict get $counts $bin] : 0}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set bin [bin_of $inst]
  set name [$inst getName]
  if {[$master isSequential] && [regexp $control_pattern $name] && ![regexp $data_pattern $name]} {
    dict incr control_count $bin
  }
}

# Where SPARE_LOGIC_MIN is set, a cluster over other logic needs that many
# cells of the first placement within 20 um of its bin's centre, the test
# that the spare check applies to the routed layout, so that none stands in
# the core's empty parts.
set logic_min [expr {[info exists ::env(SPARE_LOGIC_MIN)] ? $::env(SPARE_LOGIC_MIN) : 0}]
set near [expr {20 * $dbu}]
set near_bins {}
if {$logic_min > 0} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend near_bins [list [expr {$x / $near}] [expr {$y / $near}]] [list $x $y]
  }
}
proc cells_near {x y} {
  global near near_bins
  set count 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set bin [list [expr {$x / $near + $dx}] [expr {$y / $near + $dy}]]
      if {![dict exists $near_bins $bin]} {
        continue
      }
      foreach point [dict get $near_bins $bin] {
        if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $near} {
          incr count
        }
      }
    }
  }
  return $count
}

# Where SPARE_CONTROL_STEP is above 1, control clusters stand on that
# coarser grid too, each where its block of step by step bins holds
# SPARE_CONTROL_MIN control registers: the control logic, the arbitration and
# the alias path among it, is the densest and most critical logic, and a
# cluster on every bin of it took the room that placement and repair needed
# there, while a cluster every two bins still reaches every control register
# well within the specification's bound.
set control_step [expr {[info exists ::env(SPARE_CONTROL_STEP)] ? $::env(SPARE_CONTROL_STEP) : 1}]
proc block_count {counts bx by step} {
  set total 0
  for {set dx 0} {$dx < $step} {incr dx} {
    for {set dy 0} {$dy < $step} {incr dy} {
      incr total [bin_value $counts [list [expr {$bx + $dx}] [expr {$by + $dy}]]]
    }
  }
  return $total
}

# cluster sites: every bin (or block of bins) with control registers, and
# every other bin in each direction elsewhere, since timing-driven placement
# later moves logic into bins that the first placement left empty; a cluster
# goes to the middle of its bin or block
# With the coarser control grid, the blocks of control clusters are found
# first, and clusters over other logic stand on every other bin of a
# checkerboard outside them, twice as many as on the coarse grid, so that the
# spares keep their share of the logic.
set control_blocks {}
set control_area {}
if {$control_step > 1} {
  for {set by 0} {$by < $bins_y} {incr by $control_step} {
    for {set bx 0} {$bx < $bins_x} {incr bx $control_step} {
      if {[block_count $control_count $bx $by $control_step] >= $control_min} {
        dict set control_blocks [list $bx $by] 1
        for {set dx 0} {$dx < $control_step} {incr dx} {
          for {set dy 0} {$dy < $control_step} {incr dy} {
            dict set control_area [list [expr {$bx + $dx}] [expr {$by + $dy}]] 1
          }
        }
      }
    }
  }
}
set sites {}
set empty_sites 0
for {set by 0} {$by < $bins_y} {incr by} {
  for {set bx 0} {$bx < $bins_x} {incr bx} {
    set bin [list $bx $by]
    if {$control_step > 1} {
      if {[dict exists $control_blocks $bin]} {
        lappend sites [list $bx $by control]
        continue
      }
      set logic [expr {![dict exists $control_area $bin] && ($bx + $by) % $sparse_step == 0}]
    } else {
      if {[bin_value $control_count $bin] >= $control_min} {
        lappend sites [list $bx $by control]
        continue
      }
      set logic [expr {$bx % $sparse_step == 0 && $by % $sparse_step == 0}]
    }
    if {$logic} {
      if {$logic_min > 0 && [cells_near [expr {[$core xMin] + $bx * $pitch + $pitch / 2}] \
          [expr {[$core yMin] + $by * $pitch + $pitch / 2}]] < $logic_min} {
        incr empty_sites
        continue
      }
      lappend sites [list $bx $by logic]
    }
  }
}
if {$logic_min > 0} {
  utl::info FLW 976 "spares: $empty_sites logic cluster sites left out with fewer than $logic_min cells within 20 um"
}

# free row spans, without the macros, their halos, blockages, taps and
# anything else already fixed
set rows_by_y {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_by_y [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set taken {}
proc take {y x0 x1} {
  dict lappend ::taken $y [list $x0 $x1]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  dict for {y segments} $rows_by_y {
    if {$y < [$box yMax] && $y >= [$box yMin] - 1} {
      take $y [$box xMin] [$box xMax]
    }
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  dict for {y segments} $rows_by_y {
    if {$y < [$box yMax] && $y + $row_height > [$box yMin]} {
      take $y [$box xMin] [$box xMax]
    }
  }
}

proc span_free {y x0 x1} {
  if {![dict exists $::rows_by_y $y]} {
    return 0
  }
  set inside 0
  foreach segment [dict get $::rows_by_y $y] {
    if {$x0 >= [lindex $segment 0] && $x1 <= [lindex $segment 1]} {
      set inside 1
    }
  }
  if {!$inside || ![dict exists $::taken $y]} {
    return $inside
  }
  foreach span [dict get $::taken $y] {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

proc row_of {y} {
  return [lindex [dict get $::rows_by_y $y] 0]
}

# cluster: two rows of cells, ties at the west end of each
proc cluster_rows {control with_icg} {
  set cells {}
  foreach {kind master_name control_count logic_count} $::spare_kinds {
    for {set index 0} {$index < ($control ? $control_count : $logic_count)} {incr index} {
      lappend cells [list $kind $index [$::db findMaster $master_name]]
    }
  }
  if {$with_icg} {
    lappend cells [list icg 0 $::icg_master]
  }
  set total 0
  foreach cell $cells {
    incr total [[lindex $cell 2] getWidth]
  }
  set rows {{} {}}
  set width 0
  foreach cell $cells {
    set row [expr {$width < $total / 2 ? 0 : 1}]
    lset rows $row [concat [lindex $rows $row] [list $cell]]
    incr width [[lindex $cell 2] getWidth]
  }
  lset rows 0 [concat [list [list tie 0 $::tie_master]] [lindex $rows 0]]
  lset rows 1 [concat [list [list tie 1 $::tie_master]] [lindex $rows 1]]
  return $rows
}

proc row_width {cells} {
  set width 0
  foreach cell $cells {
    incr width [[lindex $cell 2] getWidth]
  }
  return $width
}

# nearest free pair of rows and column to a point, searched outwards
proc find_place {x y widths} {
  set best {}
  set ys [lsort -integer [dict keys $::rows_by_y]]
  set reach [expr {$::pitch}]
  foreach y0 $ys {
    set y1 [expr {$y0 + $::row_height}]
    if {abs($y0 - $y) > $reach || ![dict exists $::rows_by_y $y1]} {
      continue
    }
    set site [lindex [row_of $y0] 3]
    set width [expr {max([lindex $widths 0], [lindex $widths 1])}]
    for {set dx 0} {$dx <= $reach} {incr dx $site} {
      foreach x0 [list [expr {$x - $dx}] [expr {$x + $dx}]] {
        set origin [lindex [row_of $y0] 0]
        set x0 [expr {$origin + (($x0 - $origin) / $site) * $site}]
        set cost [expr {abs($x0 - $x) + abs($y0 - $y)}]
        if {$best ne "" && $cost >= [lindex $best 0]} {
          continue
        }
        if {[span_free $y0 $x0 [expr {$x0 + [lindex $widths 0]}]] && [span_free $y1 $x0 [expr {$x0 + [lindex $widths 1]}]]} {
          set best [list $cost $x0 $y0]
        }
      }
      if {$best ne "" && $dx > [lindex $best 0]} {
        break
      }
    }
  }
  return $best
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set placed_clusters 0
set icg_points {}
set placed_cells 0
set skipped 0
set spares {}
set lows {}
foreach site $sites {
  lassign $site bx by kind
  set size [expr {$kind eq "control" ? $control_step : 1}]
  set x [expr {[$core xMin] + $bx * $pitch + $size * $pitch / 2}]
  set y [expr {[$core yMin] + $by * $pitch + $size * $pitch / 2}]
  set with_icg 1
  foreach gate $icg_points {
    if {abs([lindex $gate 0] - $x) + abs([lindex $gate 1] - $y) <= $icg_spacing} {
      set with_icg 0
    }
  }
  set rows [cluster_rows [expr {$kind eq "control"}] $with_icg]
  set widths [list [row_width [lindex $rows 0]] [row_width [lindex $rows 1]]]
  set place [find_place $x $y $widths]
  if {$place eq ""} {
    incr skipped
    continue
  }
  lassign $place cost x0 y0
  set cluster [format "spare_%03d" $placed_clusters]
  incr placed_clusters
  if {$with_icg} {
    lappend icg_points [list $x $y]
  }
  foreach row_index {0 1} {
    set row_y [expr {$y0 + $row_index * $row_height}]
    set orient [lindex [row_of $row_y] 2]
    set cell_x $x0
    set low ""
    foreach cell [lindex $rows $row_index] {
      lassign $cell kind index master
      set inst [odb::dbInst_create $block $master "${cluster}_${kind}_$index"]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      [$inst findITerm VDD] connect $vdd
      [$inst findITerm VSS] connect $vss
      take $row_y $cell_x [expr {$cell_x + [$master getWidth]}]
      incr cell_x [$master getWidth]
      incr placed_cells
      if {$kind eq "tie"} {
        set low [odb::dbNet_create $block "${cluster}_low_$index"]
        [$inst findITerm L] connect $low
        lappend lows $low
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
      }
      lappend spares $inst
    }
  }
}
# dont_touch keeps repair, buffer removal and the sweep of unloaded cells off
# them, once they are wired
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $lows {
  $net setDoNotTouch 1
}
utl::info FLW 971 "spares: $placed_clusters clusters, $placed_cells cells, $skipped sites without room"
