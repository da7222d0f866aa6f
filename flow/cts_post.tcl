set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc add_clock_buffer {name master_name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_clk]
  $output_net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output_net
    }
  }
  return $output_net
}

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

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# tag and reverse-index macros sit among the logic. Each clock pin takes its
# clock from the net above the nearest leaf of its own clock's tree, through
# a buffer of its own: hung on the leaf itself, a macro's 25 fF made it
# arrive 36 ps after the registers' mean once routed.
set data_macros {}
set joined 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name root_name
  set inst [$block findInst $inst_name]
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend data_macros $inst
    continue
  }
  set clock_pin [$inst findITerm clk]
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
  if {$best_distance < 0} {
    $clock_pin connect $best_net
    continue
  }
  set leaf_driver [[$best_net getFirstOutput] getInst]
  set parent_net [[$leaf_driver findITerm A] getNet]
  set macro_net [add_clock_buffer macro_clock_[string map {. _ [ _ ] _ \\ {}} $inst_name] BUFx12f_ASAP7_75t_L \
    [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu) + 1.5}] $parent_net]
  $clock_pin connect $macro_net
  incr joined
}
utl::info FLW 962 "joined $joined macro clock pins to the nets above register tree leaves"

# data macro branch
# The data macros' clock pins lie at the north end of their channels, 84 um
# from the leaves of the register tree, and their inputs need 50 ps of hold.
# They get a branch of their own from the clock port: a trunk beside the root
# buffer, a buffer under each bank group and one at the top of each channel.
# One more buffer ahead of the register tree then lets the branch reach the
# macros before the registers around them.
set root_buffer [$block findInst clkbuf_0_clk]
if {$root_buffer eq "NULL"} {
  # a tree without that name: its root is the one buffer on the clock port's net
  set roots {}
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend roots [$iterm getInst]
    }
  }
  if {[llength $roots] != 1} {
    utl::error FLW 964 "[llength $roots] buffers on the clock port's net, where the tree's root should be one"
  }
  set root_buffer [lindex $roots 0]
  utl::info FLW 964 "the tree's root buffer is [$root_buffer getName]"
}
set root_net [[$root_buffer findITerm A] getNet]
lassign [$root_buffer getLocation] root_x root_y
set root_x [expr {$root_x / double($dbu)}]
set root_y [expr {$root_y / double($dbu)}]

set register_net [add_clock_buffer clock_register_delay BUFx4_ASAP7_75t_L [expr {$root_x - 2.0}] $root_y $root_net]
[$root_buffer findITerm A] connect $register_net
set trunk_net [add_clock_buffer macro_clock_trunk BUFx16f_ASAP7_75t_L [expr {$root_x + 2.0}] $root_y $root_net]

set channel_offset [expr {[env_var_exists_and_non_empty DATA_CHANNEL_HALF] ? $::env(DATA_CHANNEL_HALF) : 5.5}]
set channels {}
foreach inst $data_macros {
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  set channel_x [format %.1f [expr {round(2.0 * ($pin_x / double($dbu) + $side * $channel_offset)) / 2.0}]]
  dict lappend channels $channel_x [list $inst [expr {$pin_y / double($dbu)}] [expr {[[$inst getBBox] yMin] / double($dbu)}]]
}

set groups {}
set group 0
foreach {left right} [lsort -real [dict keys $channels]] {
  set members [concat [dict get $channels $left] [dict get $channels $right]]
  set row_bottom [lindex $members 0 2]
  set group_name macro_clock_group_$group
  set group_net [add_clock_buffer $group_name BUFx12f_ASAP7_75t_L [expr {($left + $right) / 2.0}] \
    [expr {$row_bottom - 3.0}] $trunk_net]
  set pins {}
  foreach channel_x [list $left $right] {
    set entries [dict get $channels $channel_x]
    set pin_y [lindex $entries 0 1]
    set channel_net [add_clock_buffer macro_clock_channel_[expr {2 * $group + ($channel_x eq $right)}] \
      BUFx12f_ASAP7_75t_L $channel_x [expr {$pin_y - 3.0}] $group_net]
    foreach entry $entries {
      set inst [lindex $entry 0]
      [$inst findITerm clk] connect $channel_net
      lappend pins [get_pins [get_full_name [get_cells [$inst getName]]]/clk]
    }
  }
  dict set groups $group_name $pins
  incr group
}
global_connect
detailed_placement

# port budgets count from the tree's mean arrival, so the constraints are
# read again before repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# The scan enable is left free from here on, so that repair also times the
# chain inputs of the scan flops, which sign-off checks in shift mode. Its
# own paths are not timed, since it holds still in either mode.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Each group buffer is sized so that its macros take the clock the set lead
# ahead of the registers' mean arrival at the slow corner.
set register_pins {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  if {![get_property [get_cells -of_objects $pin] is_macro]} {
    lappend register_pins $pin
  }
}
set register_mean [mean_arrival $register_pins]
set lead 20.0
set target [expr {$register_mean - $lead}]
set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
dict for {group_name pins} $groups {
  set best_size ""
  set best_error 0
  foreach size $sizes {
    replace_cell [get_cells $group_name] $size
    estimate_parasitics -placement
    set error [expr {abs([mean_arrival $pins] - $target)}]
    if {$best_size eq "" || $error < $best_error} {
      set best_size $size
      set best_error $error
    }
  }
  replace_cell [get_cells $group_name] $best_size
  estimate_parasitics -placement
  utl::info FLW 963 [format "%s %s: data macros at %.1f ps, registers' mean %.1f ps" \
    $group_name $best_size [mean_arrival $pins] $register_mean]
}
# Where MACRO_CLOCK_MATCH is set, each tag and reverse-index macro's buffer
# is sized so that the macro takes its clock with the registers' mean at both
# corners: the slow corner's latest and the fast corner's earliest arrival,
# which the two corners' views give as the max and min arrivals.
if {[env_var_exists_and_non_empty MACRO_CLOCK_MATCH]} {
  set register_early 0.0
  foreach pin $register_pins {
    set register_early [expr {$register_early + [get_property $pin arrival_min_rise]}]
  }
  set register_early [expr {$register_early / [llength $register_pins]}]
  set leaf_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  foreach inst [get_cells macro_clock_*] {
    set name [get_full_name $inst]
    if {[regexp {^macro_clock_(trunk|group_|channel_)} $name]} {
      continue
    }
    set pins [get_pins -of_objects [get_nets ${name}_clk] -filter "direction == input"]
    set best_size ""
    set best_error 0
    foreach size $leaf_sizes {
      replace_cell $inst $size
      estimate_parasitics -placement
      set late [expr {[get_property [lindex $pins 0] arrival_max_rise] - $register_mean}]
      set early [expr {[get_property [lindex $pins 0] arrival_min_rise] - $register_early}]
      set error [expr {abs($late) + abs($early)}]
      if {$best_size eq "" || $error < $best_error} {
        set best_size $size
        set best_error $error
      }
    }
    replace_cell $inst $best_size
    estimate_parasitics -placement
    utl::info FLW 965 [format "%s %s: %+.1f ps against the registers' mean at the slow corner, %+.1f ps at the fast" \
      $name $best_size [expr {[get_property [lindex $pins 0] arrival_max_rise] - $register_mean}] \
      [expr {[get_property [lindex $pins 0] arrival_min_rise] - $register_early}]]
  }
}
set_dont_touch [get_cells {clock_register_delay macro_clock_*}]
set_dont_touch [get_nets {clock_register_delay_clk macro_clock_*}]

source [file join [file dirname [info script]] cts_port_buffers.tcl]

# Hold repair may take the delay cells that HOLD_DELAY_CELLS names, which the
# don't-use list keeps from every other repair; setup repair runs first,
# without them.
if {[env_var_exists_and_non_empty HOLD_DELAY_CELLS]} {
  repair_timing_helper -setup
  set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  unset_dont_use $delay_cells
  repair_timing_helper -hold
  set_dont_use $delay_cells
} else {
  repair_timing_helper
}
detailed_placement
