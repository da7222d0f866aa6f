# slow corner, every threshold and the macros
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
read_liberty $library_dir/fakeram7_256x34.lib
read_liberty $library_dir/fakeram_256x128.lib
source [file join [file dirname [info script]] read_layout.tcl]

# constraints with the tree in place
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : [file join [file dirname [info script]] .. constraints func.sdc]}]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Skew is that of the tree as built, so the derates are taken off.
unset_timing_derate

# parasitics: given, extracted from routed wires, or estimated from placement
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] .. flow parasitics.tcl]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "read from $::env(CHECK_SPEF)"
} elseif {[llength [lsearch -all -not -exact [lmap net [$block getNets] {$net getWire}] NULL]] > 0} {
  set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/checks"}]
  file mkdir $work
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $work/clock_skew.spef
  read_spef $work/clock_skew.spef
  set parasitics "extracted from the routed wires"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "parasitics $parasitics"

# Each register may sit 30 ps either side of its clock's mean arrival, hence
# 60 ps of skew. Insertion delay is held to 400 ps, at which the 5% derates
# on a launch and capture path that share no buffer come to about 40 ps.
set skew_limit [expr {[info exists ::env(CHECK_SKEW_PS)] ? $::env(CHECK_SKEW_PS) : 60}]
set insertion_limit [expr {[info exists ::env(CHECK_INSERTION_PS)] ? $::env(CHECK_INSERTION_PS) : 400}]

set failures 0
set clocked {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set source_latency 0.0
  set source [get_property $clock sources]
  if {[get_property $clock is_generated]} {
    set source_latency [get_property [lindex $source 0] arrival_max_rise]
  }
  set sinks [all_registers -clock $name -clock_pins]
  set arrivals {}
  set macros 0
  set unknown 0
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      incr unknown
      continue
    }
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      incr macros
    }
    lappend arrivals [list [expr {$arrival - $source_latency}] [get_full_name $pin]]
  }
  if {[llength $arrivals] == 0} {
    puts "FAIL clock_skew: clock $name reaches no register"
    incr failures
    continue
  }
  if {$unknown > 0} {
    puts "FAIL clock_skew: $unknown clock pins of $name have no arrival"
    incr failures
  }
  foreach entry $arrivals {
    dict set clocked [lindex $entry 1] 1
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals]}]
  set skew [expr {$latest - $earliest}]
  puts [format "clock %s: %d registers and %d macro pins, source latency %.1f ps" \
    $name [expr {[llength $arrivals] - $macros}] $macros $source_latency]
  puts [format "  earliest %.1f ps at %s" $earliest $earliest_pin]
  puts [format "  latest %.1f ps at %s" $latest $latest_pin]
  puts [format "  mean %.1f ps" $mean]
  set outliers [lsort -real -decreasing -index 0 [lmap entry $arrivals {
    set offset [expr {[lindex $entry 0] - $mean}]
    if {abs($offset) <= $skew_limit / 2.0} continue
    list $offset [lindex $entry 1]
  }]]
  puts "  [llength $outliers] pins more than [expr {$skew_limit / 2.0}] ps from the mean"
  foreach entry [lrange $outliers 0 4] {
    puts [format "    %+.1f ps at %s" {*}$entry]
  }
  report_figure clock_skew_${name}_ps [format %.1f $skew]
  report_figure clock_insertion_${name}_ps [format %.1f $latest]
  if {$skew > $skew_limit} {
    puts [format "FAIL clock_skew: %s skew %.1f ps, above %s ps" $name $skew $skew_limit]
    incr failures
  }
  if {$latest > $insertion_limit} {
    puts [format "FAIL clock_skew: %s insertion delay %.1f ps, above %s ps" $name $latest $insertion_limit]
    incr failures
  }
}

# every register and macro clock pin must belong to a clock, but for the
# spares, whose clock pins are tied low until a change uses them
set all_sinks 0
set spare_sinks 0
foreach pin [all_registers -clock_pins] {
  if {[string match spare_* [get_full_name $pin]]} {
    incr spare_sinks
  } else {
    incr all_sinks
  }
}
set clocked_sinks 0
foreach pin [dict keys $clocked] {
  if {![string match spare_* $pin]} {
    incr clocked_sinks
  }
}
if {$clocked_sinks < $all_sinks} {
  puts "FAIL clock_skew: [expr {$all_sinks - $clocked_sinks}] of $all_sinks clock pins are reached by no clock"
  incr failures
}
puts "$spare_sinks clock pins of spare cells, tied low, left out"

if {$failures > 0} {
  exit 1
}
puts "PASS clock_skew: skew at most $skew_limit ps and insertion delay at most $insertion_limit ps on every clock"
