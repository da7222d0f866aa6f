add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# bumps, a 16 um pad every 50 um for each rail, VSS columns 25 um east of VDD
set bump_pitch 50.0
set rail_offset 25.0
set pad_size 16.0
set columns [expr {int(floor(($die_width - $pad_size) / $rail_offset)) + 1}]
set rows [expr {int(floor(($die_height - $pad_size) / $bump_pitch)) + 1}]
set bump_x0 [expr {($die_width - ($columns - 1) * $rail_offset) / 2.0}]
set bump_y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]

# standard cell rails
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 to M8 straps
# the M5 pitch stays under the channel rows' length, so every row segment
# between two macros crosses a strap of each net. At half the density of M5
# to M7 the flow's drop analysis read 6.6%.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 1.944 -pitch 4.32 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 5.4

# M9, two straps under each pad
set pad_strap_offset 4.0
for {set column 0} {$column < 2} {incr column} {
  set net [expr {$column == 0 ? "VDD" : "VSS"}]
  set centre [expr {$bump_x0 + $column * $rail_offset}]
  foreach side {-1 1} {
    add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch [expr {2 * $rail_offset}] \
      -offset [expr {$centre + $side * $pad_strap_offset - $core_x0}] -nets $net
  }
}

# vias
# pdngen's default V6 and V8 arrays break the deck's spacing, hence the cut
# pitches
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macros, M5 straps across their M4 supply pins
# the grid's halo is half the rows' keep-out, or the core straps stop short of
# the rails at its edge
set grid_halo_x [expr {$::env(MACRO_ROWS_HALO_X) / 2.0}]
set grid_halo_y [expr {$::env(MACRO_ROWS_HALO_Y) / 2.0}]
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram7_256x34} -voltage_domains CORE \
  -halo [list $grid_halo_x $grid_halo_y $grid_halo_x $grid_halo_y]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 1.68 -pitch 3.6 -offset 0.9
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# bump points for sign-off's [power] sources
set points {VDD {} VSS {}}
for {set column 0} {$column < $columns} {incr column} {
  set net [expr {$column % 2 == 0 ? "VDD" : "VSS"}]
  set centre_x [expr {$bump_x0 + $column * $rail_offset}]
  for {set row 0} {$row < $rows} {incr row} {
    set centre_y [expr {$bump_y0 + $row * $bump_pitch}]
    foreach side {-1 1} {
      foreach along {-5 0 5} {
        dict lappend points $net [format {["M9", %.3f, %.3f]} \
          [expr {$centre_x + $side * $pad_strap_offset}] [expr {$centre_y + $along}]]
      }
    }
  }
}
set sources [open $::env(RESULTS_DIR)/power_sources.toml w]
dict for {net list} $points {
  puts $sources "sources.$net = \[[join $list {, }]\]"
}
close $sources
