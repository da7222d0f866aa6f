source $::env(SCRIPTS_DIR)/load.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc worst_slack {min_max} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
}

proc report_misses {label} {
  estimate_or_read_parasitics
  set misses [dict create \
    setup [worst_slack max] hold [worst_slack min] \
    slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
  utl::info FLW 971 [format "%s: setup %.2f ps, hold %.2f ps, slew %d, capacitance %d, fanout %d" $label \
    [dict get $misses setup] [dict get $misses hold] [dict get $misses slew] \
    [dict get $misses capacitance] [dict get $misses fanout]]
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  return $misses
}

# Sign-off's parasitics fit the routed database as it was read. Once cells
# move, the wires are extracted again.
proc estimate_or_read_parasitics {} {
  global parasitics_from
  if {$parasitics_from eq "signoff"} {
    return
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco.spef
  read_spef $::env(RESULTS_DIR)/eco.spef
}

# routed database
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [setting ECO_FROM $::env(WORK_HOME)/results/$::env(PLATFORM)/$::env(DESIGN_NICKNAME)/base/6_final.odb]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# as after the clock tree: scan_en is freed so that repair also times the
# chain inputs for shift mode, and its own paths are not timed, since it
# holds still in either sign-off mode
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# parasitics: sign-off's extraction for each corner where it is given, in
# files named after its own corners
set parasitics_from extraction
set spef_dir [setting ECO_PARASITICS ""]
set signoff_corners {slow SS fast FF}
if {$spef_dir ne ""} {
  set found {}
  foreach corner $::env(CORNERS) {
    set spef $spef_dir/[dict get $signoff_corners $corner].spef
    if {[file exists $spef]} {
      read_spef -corner $corner $spef
      lappend found $corner
    }
  }
  if {[llength $found] == [llength $::env(CORNERS)]} {
    set parasitics_from signoff
  } elseif {[llength $found] > 0} {
    utl::error FLW 972 "sign-off parasitics in $spef_dir only for corners $found"
  }
}
define_process_corner -ext_model_index 0 X
utl::info FLW 973 "parasitics from $parasitics_from"

# The flow's extraction read hold 1 to 3 ps worse than sign-off's, and a
# repair on it keeps that much in hand.
set setup_margin [setting ECO_SETUP_MARGIN 0]
set hold_margin [setting ECO_HOLD_MARGIN [expr {$parasitics_from eq "signoff" ? 0 : 3}]]
set before [report_misses "before"]
set to_fix [expr {[dict get $before setup] < $setup_margin || [dict get $before hold] < $hold_margin
  || [dict get $before slew] > 0 || [dict get $before capacitance] > 0 || [dict get $before fanout] > 0}]

if {!$to_fix} {
  utl::info FLW 974 "nothing to fix: the database is written unchanged"
} else {
  set block [ord::get_db_block]

  # Every cell that stands now is locked, so that legalizing moves only the
  # cells that the repair adds or resizes.
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  remove_fillers
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  repair_design
  repair_timing -setup -setup_margin $setup_margin
  if {[env_var_exists_and_non_empty HOLD_DELAY_CELLS]} {
    set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $delay_cells
  } else {
    repair_timing -hold -hold_margin $hold_margin
  }

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement

  # new, resized and moved cells lose the wires of their nets
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $placed $name] && [dict get $placed $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 975 "[dict size $touched] nets to route again"
  global_route -end_incremental

  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 \
    {*}[expr {[env_var_exists_and_non_empty OR_SEED] ? [list -or_seed $::env(OR_SEED)] : {}}]
  check_antennas
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  set parasitics_from extraction
  report_misses "after"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
