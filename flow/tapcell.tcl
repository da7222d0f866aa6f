tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# channel taps
# tapcell can leave rows under 14 um beside a macro without a tap, so each row
# still without one gets a tap in its middle
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]

set taps_by_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_y $y $x
  }
}

proc row_has_tap {taps_by_y box} {
  if {![dict exists $taps_by_y [$box yMin]]} {
    return 0
  }
  foreach x [dict get $taps_by_y [$box yMin]] {
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      return 1
    }
  }
  return 0
}

set channel_taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[row_has_tap $taps_by_y $box]} {
    continue
  }
  set site_width [[$row getSite] getWidth]
  set middle [expr {([$box xMin] + [$box xMax] - $tap_width) / 2}]
  set x [expr {[$box xMin] + (($middle - [$box xMin]) / $site_width) * $site_width}]
  set tap [odb::dbInst_create $block $tap_master "TAP_CHANNEL_$channel_taps"]
  $tap setOrient [$row getOrient]
  $tap setLocation $x [$box yMin]
  $tap setPlacementStatus LOCKED
  incr channel_taps
}
utl::info FLW 921 "placed $channel_taps taps in rows that tapcell left without one"
