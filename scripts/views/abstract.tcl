read_db $::env(VIEWS_LAYOUT)

# abstract
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

# netlist without taps, fill and decap cells
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(VIEWS_NETLIST)
