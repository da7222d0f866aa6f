source [file join [file dirname [info script]] .. .. scripts read_layout.tcl]

set defect $::env(SPARE_DEFECT)
set output $::env(SPARE_DEFECT_DEF)

# one spare deleted, which takes its pins off the tie net
if {$defect eq "removed"} {
  set name [expr {[info exists ::env(SPARE_NAME)] ? $::env(SPARE_NAME) : "spare_000_nand2_1"}]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "no spare $name"
    exit 2
  }
  odb::dbInst_destroy $inst
}

# a whole cluster shifted into the south-east corner of the core, on rows of
# the same orientation, with its wires left behind
if {$defect eq "moved"} {
  set cluster [expr {[info exists ::env(SPARE_CLUSTER)] ? $::env(SPARE_CLUSTER) : "spare_008"}]
  set members {}
  foreach inst [$block getInsts] {
    if {[string match ${cluster}_* [$inst getName]]} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    puts "no cluster $cluster"
    exit 2
  }
  set x_max 0
  set y_min ""
  foreach inst $members {
    set box [$inst getBBox]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_min [expr {$y_min eq "" ? [$box yMin] : min($y_min, [$box yMin])}]
  }
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [[$row getSite] getWidth]
  set pair [expr {2 * [[$row getSite] getHeight]}]
  set margin [expr {4 * [$block getDbUnitsPerMicron]}]
  set dx [expr {(([$core xMax] - $margin - $x_max) / $site) * $site}]
  set dy [expr {(([$core yMin] + $margin - $y_min) / $pair) * $pair}]
  foreach inst $members {
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus $status
  }
  puts "moved [llength $members] cells of $cluster by ($dx, $dy)"
}

write_def $output
