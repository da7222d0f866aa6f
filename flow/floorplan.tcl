set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set row_height [expr {[$row_site getHeight] / double($dbu)}]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# the macros' signal and clock pins all lie on their west edge in R0. MY
# mirrors that edge to the east, so an MY macro and the R0 macro east of it
# face one channel. Mirroring about the x axis (MX) would leave every pin edge
# on the west and only reverse the pin order, so no two would share a channel.
proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

proc snap {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}]
}

# data row: a bank group per bank, two facing pairs of ways in each
set data_master fakeram_256x128
lassign [master_size $data_master] data_width data_height
set data_channel [expr {floor((($core_x1 - $core_x0) - 16 * $data_width) / 8.0 / $site_width) * $site_width}]
set data_row_width [expr {16 * $data_width + 8 * $data_channel}]
set data_x0 [snap [expr {$core_x0 + (($core_x1 - $core_x0) - $data_row_width) / 2.0}] 0 0.001]
set data_y [snap [expr {$core_y1 - $data_height}] $core_y0 $row_height]

set data_macros [macros_of $data_master]
if {[llength $data_macros] != 16} {
  utl::error FLW 901 "expected 16 $data_master macros, found [llength $data_macros]"
}
foreach inst $data_macros {
  if {![regexp {(?:group|bank)\D*(\d+).*way\D*(\d+)} [$inst getName] -> bank way]} {
    utl::error FLW 902 "no bank and way in data macro name [$inst getName]"
  }
  set pair [expr {$bank * 2 + $way / 2}]
  set x [expr {$data_x0 + $pair * (2 * $data_width + $data_channel)}]
  if {$way % 2 == 0} {
    place_at $inst $x $data_y MY
  } else {
    place_at $inst [expr {$x + $data_width + $data_channel}] $data_y R0
  }
}
utl::info FLW 903 [format "data row: channel %.3f um, row %.3f um from x %.3f, y %.3f" \
  $data_channel $data_row_width $data_x0 $data_y]

# tag and reverse-index cluster
# tag ways sit in the middle pairs, so the request reaches all four over the
# shortest span
set tag_master fakeram7_256x34
lassign [master_size $tag_master] tag_width tag_height
set tag_channel $data_channel
set cluster_width [expr {8 * $tag_width + 4 * $tag_channel}]
set cluster_x0 [snap [expr {($core_x0 + $core_x1 - $cluster_width) / 2.0}] 0 0.001]
# centred on a quarter of the core height, or TAG_CLUSTER_GAP above the core's
# south edge where that is set
if {[info exists ::env(TAG_CLUSTER_GAP)] && $::env(TAG_CLUSTER_GAP) ne ""} {
  set cluster_y [snap [expr {$core_y0 + $::env(TAG_CLUSTER_GAP)}] $core_y0 $row_height]
} else {
  set cluster_y [snap [expr {$core_y0 + ($core_y1 - $core_y0) / 4.0 - $tag_height / 2.0}] $core_y0 $row_height]
}

set cluster_slots {}
foreach inst [macros_of $tag_master] {
  set name [$inst getName]
  if {![regexp {(\d+)\D*$} $name -> way]} {
    utl::error FLW 904 "no way in macro name $name"
  }
  if {[regexp {reverse} $name]} {
    set slot [expr {$way < 2 ? $way : $way + 4}]
  } elseif {[regexp {tag} $name]} {
    set slot [expr {$way + 2}]
  } else {
    utl::error FLW 905 "macro $name is neither tag nor reverse index"
  }
  if {[dict exists $cluster_slots $slot]} {
    utl::error FLW 906 "two macros for cluster slot $slot: $name and [dict get $cluster_slots $slot]"
  }
  dict set cluster_slots $slot $name
  set x [expr {$cluster_x0 + ($slot / 2) * (2 * $tag_width + $tag_channel)}]
  if {$slot % 2 == 0} {
    place_at $inst $x $cluster_y MY
  } else {
    place_at $inst [expr {$x + $tag_width + $tag_channel}] $cluster_y R0
  }
}
if {[dict size $cluster_slots] != 8} {
  utl::error FLW 907 "expected 8 $tag_master macros, found [dict size $cluster_slots]"
}
utl::info FLW 908 [format "tag cluster: %.3f um wide from x %.3f, y %.3f" \
  $cluster_width $cluster_x0 $cluster_y]

# keep-outs
# global placement ignores the rows that tapcell cuts around the macros, so
# each halo is also a placement blockage
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach inst [concat [macros_of $data_master] [macros_of $tag_master]] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo_x, [$core xMin])}] [expr {max([$box yMin] - $halo_y, [$core yMin])}] \
    [expr {min([$box xMax] + $halo_x, [$core xMax])}] [expr {min([$box yMax] + $halo_y, [$core yMax])}]
}

# channel mouths
# The lowest rows of each data channel carry the read and write bits of both
# ways on their way south, and global routing overflowed there while they
# held logic. A soft blockage keeps global placement out of them.
set mouth_height [expr {round(8.0 * $dbu)}]
set data_by_x [lsort -integer -index 0 [lmap inst [macros_of $data_master] {list [[$inst getBBox] xMin] $inst}]]
foreach west $data_by_x east [lrange $data_by_x 1 end] {
  if {$east eq ""} {
    continue
  }
  set west_box [[lindex $west 1] getBBox]
  set east_box [[lindex $east 1] getBBox]
  if {[$east_box xMin] - [$west_box xMax] < 2 * $halo_x} {
    continue
  }
  set mouth [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] \
    [expr {[$west_box yMin] + $mouth_height}]]
  $mouth setSoft
}
