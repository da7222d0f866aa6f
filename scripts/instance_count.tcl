source [file join [file dirname [info script]] read_layout.tcl]

# planned 48,000 instances (52,000 in the restart revision), within 10%
set planned [expr {[info exists ::env(CHECK_PLANNED)] ? $::env(CHECK_PLANNED) : 48000}]
set tolerance [expr {[info exists ::env(CHECK_TOLERANCE_PCT)] ? $::env(CHECK_TOLERANCE_PCT) : 10}]

set cells 0
set macros 0
set spares 0
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[physical_only $master]} {
    continue
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
  if {[$master isBlock]} {
    incr macros
  } elseif {[string match spare_* [$inst getName]]} {
    incr spares
    incr cells
  } else {
    incr cells
  }
}
if {[llength $unplaced] > 0} {
  puts "FAIL instance_count: [llength $unplaced] instances are not placed, such as [lindex $unplaced 0]"
  exit 1
}
set count [expr {$cells + $macros}]
if {$count == 0} {
  puts "FAIL instance_count: no instances"
  exit 1
}
puts "standard cells $cells (spare and their tie cells $spares), macros $macros, [expr {$count - $spares}] instances without the spares"
report_figure instances $count
report_figure spare_instances $spares

set low [expr {round($planned * (1 - $tolerance / 100.0))}]
set high [expr {round($planned * (1 + $tolerance / 100.0))}]
if {$count < $low || $count > $high} {
  puts "FAIL instance_count: $count instances, outside $low to $high (planned $planned)"
  exit 1
}
puts "PASS instance_count: $count instances, within $low to $high (planned $planned)"
