source [file join [file dirname [info script]] read_layout.tcl]

# at most 35% SLVT cells
set limit [expr {[info exists ::env(CHECK_LIMIT)] ? $::env(CHECK_LIMIT) : 35}]

set counts {SLVT 0 LVT 0 RVT 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  switch -regexp -- [$master getName] {
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    {_ASAP7_75t_L$} { dict incr counts LVT }
    {_ASAP7_75t_R$} { dict incr counts RVT }
    default { lappend unknown [$master getName] }
  }
}

set total [expr {[dict get $counts SLVT] + [dict get $counts LVT] + [dict get $counts RVT]}]
if {[llength $unknown] > 0} {
  puts "FAIL vt_mix: [llength $unknown] cells of no known threshold, such as [lindex [lsort -unique $unknown] 0]"
  exit 1
}
if {$total == 0} {
  puts "FAIL vt_mix: no standard cells"
  exit 1
}
dict for {vt count} $counts {
  puts [format "%-5s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
set share [format %.1f [expr {100.0 * [dict get $counts SLVT] / $total}]]
report_figure slvt_pct $share
if {$share > $limit} {
  puts "FAIL vt_mix: SLVT is $share% of $total cells, above $limit%"
  exit 1
}
puts "PASS vt_mix: SLVT is $share% of $total cells, at most $limit%"
