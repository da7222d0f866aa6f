set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design -no_black_boxes $::env(VIEWS_TOP)
puts "[llength [get_cells *]] cells, [llength [get_nets *]] nets"

read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)
puts "clocks [lmap clock [all_clocks] {get_name $clock}]"
if {[llength [all_clocks]] == 0} {
  fail "$::env(VIEWS_SDC) defines no clock"
}

# every driver with a load annotated; a driver without one has no wire to extract
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unloaded 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$loads > 0} {
    fail "$name drives $loads loads without parasitics"
  } else {
    incr unloaded
  }
}
puts "$unloaded unannotated drivers without a load"

# timing
foreach side {max min} {
  if {[llength [find_timing_paths -path_delay $side]] == 0} {
    fail "no $side path"
  }
}
report_checks -path_delay min_max -format end
report_worst_slack -max
report_worst_slack -min
report_tns

if {$failures > 0} {
  exit 1
}
puts "PASS read_netlist"
