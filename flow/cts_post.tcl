set block [ord::get_db_block]

# leaf nets below a clock net, those that reach register clock pins
proc tree_leaves {net} {
  set leaves {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match BUF* $master_name] || [string match INV* $master_name]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[tree_leaves [$output getNet]]
        }
      }
    } elseif {[[$inst getMaster] isSequential] && $driver ne ""} {
      lappend leaves [list $net $driver]
    }
  }
  return [lsort -unique $leaves]
}

# rejoin each macro clock pin to the nearest leaf of its own clock's tree
set joined 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name root_name
  set clock_pin [[$block findInst $inst_name] findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best_net [$block findNet $root_name]
  set best_distance -1
  foreach leaf [tree_leaves $best_net] {
    lassign $leaf net buffer
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best_net $net
    }
  }
  $clock_pin connect $best_net
  if {$best_distance >= 0} {
    incr joined
  }
}
utl::info FLW 962 "joined $joined of [llength $::macro_clock_pins] macro clock pins to register tree leaves"

# port budgets count from the tree's mean arrival, so the constraints are
# read again before repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
