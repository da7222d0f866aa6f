set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set pin_length 0.384

# nearest track of the layer along the edge
proc on_track {layer_name position edge} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$edge eq "south" || $edge eq "north"} {
    set origin [lindex [$grid getGridPatternX 0] 0]
    set step [lindex [$grid getGridPatternX 0] 2]
  } else {
    set origin [lindex [$grid getGridPatternY 0] 0]
    set step [lindex [$grid getGridPatternY 0] 2]
  }
  set units [expr {round($position * $dbu)}]
  set track [expr {$origin + round(double($units - $origin) / $step) * $step}]
  return [expr {$track / double($dbu)}]
}

# pin table: a port or bus slice on each line, with its edge, layer, the
# position of its lowest bit from the die's south-west corner and the step to
# the next bit
set table [open $::env(PIN_TABLE)]
set placed {}
while {[gets $table line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line port edge layer first step
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> name high low]} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend bits "$name\[$bit\]"
    }
  } else {
    set bits [list $port]
  }
  if {$step eq ""} {
    set step 0
  }
  set position $first
  foreach bit $bits {
    if {[$block findBTerm $bit] eq "NULL"} {
      utl::error FLW 911 "pin table names $bit, which is no port"
    }
    if {[dict exists $placed $bit]} {
      utl::error FLW 912 "pin table places $bit twice"
    }
    set along [on_track $layer $position $edge]
    switch $edge {
      south { set location [list $along 0] ; set size [list 0.024 $pin_length] }
      north { set location [list $along $die_height] ; set size [list 0.024 $pin_length] }
      west { set location [list 0 $along] ; set size [list $pin_length 0.024] }
      east { set location [list $die_width $along] ; set size [list $pin_length 0.024] }
      default { utl::error FLW 913 "unknown edge $edge for $bit" }
    }
    place_pin -pin_name $bit -layer $layer -location $location -pin_size $size -force_to_die_boundary
    dict set placed $bit $edge
    set position [expr {$position + $step}]
  }
}
close $table

foreach bterm [$block getBTerms] {
  if {![dict exists $placed [$bterm getName]] && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
    utl::error FLW 914 "port [$bterm getName] has no line in the pin table"
  }
}
utl::info FLW 915 "placed [dict size $placed] pins from the pin table"
