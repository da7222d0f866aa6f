source [file join [file dirname [info script]] read_layout.tcl]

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
  icg   ICGx1_ASAP7_75t_R   1 1
  tie   TIELOx1_ASAP7_75t_R 2 2
}
set optional_kinds {icg}
set kind_masters {}
foreach {kind master_name control_count logic_count} $spare_kinds {
  dict set kind_masters $kind $master_name
}

# reach from a control-unit cell to the nearest unused spare of each kind, in
# um. Every point of the core lies within about 24 um of a cluster, and a
# register's D driver may sit 20 um from it. Clock gates are 48 um apart.
set reach_default 45
set reach_icg 70

# spares between 2% and 5% of the logic cells, ties not counted
set share_low 2.0
set share_high 5.0

# the production and compact layouts' bounds on crowding and on clusters
# away from logic, a cluster being away when fewer than lonely_cells logic
# cells lie within lonely_um of its middle
set crowding_max 40
set lonely_max 5
set lonely_cells 20
set lonely_um 20

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# control registers by the placement script's own patterns
set place_script [file join [file dirname [info script]] .. flow place_spares.tcl]
if {![file readable $place_script]} {
  puts "FAIL spare_cells: cannot read the spare placement script"
  exit 2
}
set handle [open $place_script]
set text [read $handle]
close $handle
# (the production and compact layouts have patterns of their own)
set suffix [expr {[info exists ::env(L1D_LAYOUT)] && $::env(L1D_LAYOUT) in {production compact} ? "_production" : ""}]
if {![regexp -line "^set control_pattern$suffix \\{(.+)\\}\$" $text -> control_pattern] ||
    ![regexp -line "^set data_pattern$suffix \\{(.+)\\}\$" $text -> data_pattern]} {
  puts "FAIL spare_cells: no control_pattern$suffix or data_pattern$suffix in the spare placement script"
  exit 2
}

# regions from the macros: the data row, the tag cluster and the rest
set data_bottom ""
set cluster_box ""
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend macro_boxes $corners
  switch [$master getName] {
    fakeram_256x128 {
      if {$data_bottom eq "" || [$box yMin] < $data_bottom} {
        set data_bottom [$box yMin]
      }
    }
    fakeram7_256x34 {
      if {$cluster_box eq ""} {
        set cluster_box $corners
      } else {
        lassign $cluster_box x0 y0 x1 y1
        set cluster_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
          [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
      }
    }
  }
}
if {$data_bottom eq "" || $cluster_box eq ""} {
  puts "FAIL spare_cells: the layout has no data row or no tag cluster"
  exit 2
}
set regions {
  "data channels"
  "band below the data row"
  "west of the tag cluster"
  "tag cluster channels"
  "south of the tag cluster"
  "east of the tag cluster"
  "over a macro"
}

proc region_of {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return "over a macro"
    }
  }
  lassign $::cluster_box x0 y0 x1 y1
  if {$y >= $::data_bottom} {
    return "data channels"
  } elseif {$y >= $y1} {
    return "band below the data row"
  } elseif {$x < $x0} {
    return "west of the tag cluster"
  } elseif {$x >= $x1} {
    return "east of the tag cluster"
  } elseif {$y >= $y0} {
    return "tag cluster channels"
  }
  return "south of the tag cluster"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# rows by their y, for the legality of the spares
set rows_by_y {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_by_y [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
}

# every standard cell by the row it stands on, fill and taps included
set cells_by_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend cells_by_y [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}

# spares, logic cells and control-unit cells
set faults {}
proc fault {rule text} {
  dict lappend ::faults $rule $text
}
set spares {}
set logic_cells 0
set logic_points {}
set control {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  set name [$inst getName]
  if {[string match spare_* $name]} {
    lappend spares $inst
    continue
  }
  incr logic_cells
  lappend logic_points [centre $inst]
  if {![$master isSequential] || ![regexp $control_pattern $name] || [regexp $data_pattern $name]} {
    continue
  }
  dict set control $name [centre $inst]
  set d_pin [$inst findITerm D]
  if {$d_pin eq "NULL" || [$d_pin getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$d_pin getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm getIoType] eq "OUTPUT" && ![[$driver getMaster] isBlock] && ![string match spare_* [$driver getName]]} {
      dict set control [$driver getName] [centre $driver]
    }
  }
}
if {[llength $spares] == 0} {
  puts "FAIL spare_cells: the layout has no spare cells"
  exit 1
}
if {[dict size $control] == 0} {
  puts "FAIL spare_cells: no control-unit registers match $control_pattern"
  exit 1
}

# names, masters, placement and ties of every spare
set clusters {}
set cluster_points {}
set unused {}
set by_region {}
foreach inst $spares {
  set name [$inst getName]
  if {![regexp {^spare_([0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> cluster kind index]} {
    fault names "$name is not spare_CLUSTER_KIND_INDEX"
    continue
  }
  if {![dict exists $kind_masters $kind]} {
    fault names "$name is of no known kind"
    continue
  }
  set master_name [dict get $kind_masters $kind]
  if {[[$inst getMaster] getName] ne $master_name} {
    fault names "$name is [[$inst getMaster] getName], not $master_name"
  }
  dict lappend clusters $cluster "${kind}_$index"

  if {[$inst getPlacementStatus] ni {FIXED FIRM}} {
    fault placement "$name is [$inst getPlacementStatus]"
  }
  set box [$inst getBBox]
  set on_row 0
  if {[dict exists $rows_by_y [$box yMin]]} {
    foreach row [dict get $rows_by_y [$box yMin]] {
      lassign $row row_x0 row_x1 site
      if {[$box xMin] >= $row_x0 && [$box xMax] <= $row_x1 && ([$box xMin] - $row_x0) % $site == 0} {
        set on_row 1
      }
    }
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault placement "$name lies outside the core"
  } elseif {!$on_row} {
    fault placement "$name is on no row"
  }
  foreach other [dict get $cells_by_y [$box yMin]] {
    lassign $other other_x0 other_x1 other_name
    if {$other_name ne $name && $other_x0 < [$box xMax] && $other_x1 > [$box xMin]} {
      fault placement "$name overlaps $other_name"
    }
  }
  lassign [centre $inst] x y
  set region [region_of $x $y]
  if {$region eq "over a macro"} {
    fault placement "$name lies over a macro"
  }
  dict incr by_region "$region,$kind"
  if {$kind ne "tie"} {
    dict lappend cluster_points $cluster [list $x $y]
  }

  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin "$name/[[$iterm getMTerm] getName]"
    if {[$iterm getIoType] eq "OUTPUT"} {
      if {$kind eq "tie"} {
        if {$net eq "NULL" || [$net getName] ne "spare_${cluster}_low_$index"} {
          fault ties "$pin does not drive spare_${cluster}_low_$index"
        } elseif {[$net getITermCount] < 2} {
          fault ties "$pin drives no load"
        }
      } elseif {$net ne "NULL"} {
        fault ties "$pin drives [$net getName]"
        set tied 0
      }
    } elseif {$net eq "NULL"} {
      fault ties "$pin is open"
      set tied 0
    } elseif {![regexp "^spare_${cluster}_low_\[01\]\$" [$net getName]]} {
      fault ties "$pin is on [$net getName], not its cluster's tie net"
      set tied 0
    }
  }
  if {$tied && $kind ne "tie"} {
    dict lappend unused $kind [list $x $y]
  }
}

# every tie net driven by its tie cell and loaded by spares of its cluster only
foreach net [$block getNets] {
  if {![regexp {^spare_([0-9]+)_low_([01])$} [$net getName] -> cluster index]} {
    continue
  }
  if {[$net getBTermCount] > 0} {
    fault ties "[$net getName] reaches a port"
  }
  set driven 0
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm getIoType] eq "OUTPUT"} {
      if {$name eq "spare_${cluster}_tie_$index"} {
        set driven 1
      } else {
        fault ties "[$net getName] is driven by $name"
      }
    } elseif {![string match spare_${cluster}_* $name]} {
      fault ties "[$net getName] reaches $name"
    }
  }
  if {!$driven} {
    fault ties "[$net getName] has no tie cell"
  }
}

# cluster contents: exactly one of the two recipes, the clock gate optional
set kind_counts {}
set kind_clusters {}
set recipe_counts {}
dict for {cluster members} $clusters {
  set recipes {}
  foreach recipe {control logic} {
    set matches 1
    foreach {kind master_name control_count logic_count} $spare_kinds {
      set count [expr {$recipe eq "control" ? $control_count : $logic_count}]
      set found [llength [lsearch -all -glob $members "${kind}_*"]]
      if {$found == 0 && $kind in $optional_kinds} {
        continue
      }
      for {set index 0} {$index < $count} {incr index} {
        if {"${kind}_$index" ni $members} {
          set matches 0
        }
      }
      if {$found != $count} {
        set matches 0
      }
    }
    if {$matches} {
      lappend recipes $recipe
    }
  }
  if {[llength $recipes] == 0} {
    fault clusters "spare_$cluster holds [lsort $members], neither a control nor a logic cluster"
  }
  foreach {kind master_name control_count logic_count} $spare_kinds {
    set found [llength [lsearch -all -glob $members "${kind}_*"]]
    dict incr kind_counts $kind $found
    if {$found > 0} {
      dict incr kind_clusters $kind
    }
  }
  foreach recipe $recipes {
    dict incr recipe_counts $recipe
  }
}

# spares by kind
set cells 0
set ties 0
puts "spares by kind"
puts [format "%-6s %-20s %6s %8s" kind master cells clusters]
foreach {kind master_name control_count logic_count} $spare_kinds {
  set found [expr {[dict exists $kind_counts $kind] ? [dict get $kind_counts $kind] : 0}]
  set holding [expr {[dict exists $kind_clusters $kind] ? [dict get $kind_clusters $kind] : 0}]
  puts [format "%-6s %-20s %6d %8d" $kind $master_name $found $holding]
  if {$kind eq "tie"} {
    incr ties $found
  } else {
    incr cells $found
  }
}
foreach recipe {control logic} {
  puts "$recipe clusters: [expr {[dict exists $recipe_counts $recipe] ? [dict get $recipe_counts $recipe] : 0}]"
}

# spares by region and kind
set kinds [dict keys $kind_masters]
set header [format "%-26s" region]
foreach kind $kinds {
  append header [format " %5s" $kind]
}
puts ""
puts "spares by region"
puts $header
foreach region $regions {
  set line [format "%-26s" $region]
  set total 0
  foreach kind $kinds {
    set found [expr {[dict exists $by_region "$region,$kind"] ? [dict get $by_region "$region,$kind"] : 0}]
    append line [format " %5d" $found]
    incr total $found
  }
  if {$total > 0 || $region ne "over a macro"} {
    puts $line
  }
}
puts ""

# reach of every kind from the control-unit cells
puts "[dict size $control] control-unit cells, registers of $control_pattern but not $data_pattern and their D drivers"
foreach {kind master_name control_count logic_count} $spare_kinds {
  if {$kind eq "tie"} {
    continue
  }
  set limit [expr {$kind eq "icg" ? $reach_icg : $reach_default}]
  if {![dict exists $unused $kind]} {
    fault reach "no unused spare of kind $kind"
    continue
  }
  set points [dict get $unused $kind]
  set worst -1
  set worst_cell ""
  dict for {name point} $control {
    lassign $point x y
    set nearest ""
    foreach spare $points {
      set distance [expr {abs([lindex $spare 0] - $x) + abs([lindex $spare 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell $name
    }
  }
  set worst [format %.1f [expr {$worst / double($dbu)}]]
  puts [format "%-6s %4d unused, farthest control-unit cell %5.1f um (limit %d) at %s" \
    $kind [llength $points] $worst $limit $worst_cell]
  report_figure spare_reach_${kind}_um $worst
  if {$worst > $limit} {
    fault reach "$kind is $worst um from $worst_cell, above $limit um"
  }
}

# share of the logic cells
set share [format %.2f [expr {100.0 * $cells / $logic_cells}]]
puts "$cells spare cells and $ties tie cells in [dict size $clusters] clusters, $logic_cells logic cells"
report_figure spare_cells $cells
report_figure spare_clusters [dict size $clusters]
report_figure spare_pct $share
if {$share < $share_low || $share > $share_high} {
  fault share "$cells spares are $share% of $logic_cells logic cells, outside $share_low% to $share_high%"
}

# Where the spares stand against the logic: the most spares in one 10 by 20
# um bin, and the clusters with fewer than 20 logic cells within 20 um of
# their middle. The production and compact layouts place their spares to
# bound both; release 1.1's layouts predate the bounds and get the figures
# only.
set crowd_w [expr {10 * $dbu}]
set crowd_h [expr {20 * $dbu}]
set crowd {}
dict for {cluster points} $cluster_points {
  foreach point $points {
    dict incr crowd [list [expr {([lindex $point 0] - [$core xMin]) / $crowd_w}] \
      [expr {([lindex $point 1] - [$core yMin]) / $crowd_h}]]
  }
}
set most 0
dict for {bin count} $crowd {
  set most [expr {max($most, $count)}]
}
set near [expr {$lonely_um * $dbu}]
set logic_bins {}
foreach point $logic_points {
  dict lappend logic_bins [list [expr {[lindex $point 0] / $near}] [expr {[lindex $point 1] / $near}]] $point
}
set lonely {}
dict for {cluster points} $cluster_points {
  set cx 0
  set cy 0
  foreach point $points {
    incr cx [lindex $point 0]
    incr cy [lindex $point 1]
  }
  set cx [expr {$cx / [llength $points]}]
  set cy [expr {$cy / [llength $points]}]
  set count 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set bin [list [expr {$cx / $near + $dx}] [expr {$cy / $near + $dy}]]
      if {![dict exists $logic_bins $bin]} {
        continue
      }
      foreach point [dict get $logic_bins $bin] {
        if {hypot([lindex $point 0] - $cx, [lindex $point 1] - $cy) <= $near} {
          incr count
        }
      }
    }
  }
  if {$count < $lonely_cells} {
    lappend lonely spare_$cluster
  }
}
puts "at most $most spares in one 10 x 20 um bin; [llength $lonely] clusters with fewer than $lonely_cells logic cells\
  within $lonely_um um\
  [lrange $lonely 0 9]"
report_figure spare_crowding $most
report_figure spare_lonely_clusters [llength $lonely]
if {$suffix eq "_production"} {
  if {$most > $crowding_max} {
    fault crowding "$most spares in one 10 x 20 um bin, above $crowding_max"
  }
  if {[llength $lonely] > $lonely_max} {
    fault crowding "[llength $lonely] clusters with fewer than $lonely_cells logic cells within $lonely_um um,\
      above $lonely_max"
  }
}

if {[dict size $faults] > 0} {
  dict for {rule items} $faults {
    puts "FAIL spare_cells: $rule ([llength $items]): [join [lrange $items 0 2] {; }]"
  }
  exit 1
}
puts "PASS spare_cells: $cells spares in [dict size $clusters] complete clusters, $share% of the logic cells, every kind within reach"
