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
# the next bit. Where PIN_TABLE_DIE gives the die that the table was written
# for, positions and steps along each edge are scaled to this die, which keeps
# every edge's order.
set scale_x 1.0
set scale_y 1.0
if {[info exists ::env(PIN_TABLE_DIE)] && $::env(PIN_TABLE_DIE) ne ""} {
  lassign $::env(PIN_TABLE_DIE) table_width table_height
  set scale_x [expr {$die_width / $table_width}]
  set scale_y [expr {$die_height / $table_height}]
  utl::info FLW 916 [format "pin table scaled by %.6f along the south and north edges, %.6f along the west and east" \
    $scale_x $scale_y]
}
set tracks_taken {}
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
  set scale [expr {$edge eq "south" || $edge eq "north" ? $scale_x : $scale_y}]
  if {$scale != 1.0} {
    set first [expr {$first * $scale}]
    set step [expr {$step * $scale}]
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
    if {[dict exists $tracks_taken "$edge $layer $along"]} {
      utl::error FLW 917 "$bit falls on the track of [dict get $tracks_taken "$edge $layer $along"]"
    }
    dict set tracks_taken "$edge $layer $along" $bit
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
