# Sign-off wants a buffer between every port and its logic. Timing-driven
# global placement may replace a port buffer by a pair of inverters, and setup
# repair may then fold the inverter into the gate it drives (one restart
# layout lost five on l2_fill_data that way). Such ports get a buffer again,
# and every port buffer is kept out of the repair's reach.
proc port_buffer {cell} {
  return [string match BUF* [get_property $cell ref_name]]
}

set port_buffers {}
set added 0
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  set net [get_nets -quiet -of_objects $port]
  if {$name eq "clk" || $net eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 0} {
    continue
  }
  set cells [lmap load $loads {get_cells -of_objects $load}]
  set buffered 1
  foreach cell $cells {
    if {![port_buffer $cell]} {
      set buffered 0
    }
  }
  if {$buffered} {
    if {[llength $cells] == 1} {
      lappend port_buffers [lindex $cells 0]
    }
    continue
  }
  lappend port_buffers [insert_buffer -net $net -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name port_buffer -net_name port_buffer_net]
  incr added
}
foreach port [get_ports -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} {
    continue
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    continue
  }
  set driver [get_cells -of_objects $drivers]
  if {[port_buffer $driver] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    lappend port_buffers $driver
    continue
  }
  lappend port_buffers [insert_buffer -net $net -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name port_buffer -net_name port_buffer_net]
  incr added
}
if {[llength $port_buffers] > 0} {
  set_dont_touch $port_buffers
}
utl::info FLW 964 "[llength $port_buffers] port buffers kept from repair, $added of them added"
