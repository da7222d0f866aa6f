set top $::env(VIEWS_TOP)
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# abstract, where the tool reads LEF
set lef [expr {[info exists ::env(VIEWS_LEF)] && $::env(VIEWS_LEF) ne ""}]
if {$lef} {
  read_lef $::env(VIEWS_TECH_LEF)
  read_lef $::env(VIEWS_LEF)
}

# one timing model for each corner
set corners [dict keys $::env(VIEWS_LIBERTY)]
define_corners {*}$corners
dict for {corner file} $::env(VIEWS_LIBERTY) {
  read_liberty -corner $corner $file
}

# the block as one cell in a wrapper with the netlist's ports
read_verilog $::env(VIEWS_WRAPPER)
link_design ${top}_wrapper
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
puts "[dict size $ports] port bits in the netlist"

# Liberty pins against the netlist
foreach library [get_libs *] {
  set library_name [get_name $library]
  set cell [get_lib_cells -quiet $library_name/$top]
  if {[llength $cell] == 0} {
    fail "$library_name has no cell $top"
    continue
  }
  set pins {}
  foreach pin [get_lib_pins -of_objects $cell] {
    dict set pins [get_name $pin] [get_property $pin direction]
  }
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      fail "$library_name: no pin $name"
    } elseif {[dict get $pins $name] ne $direction} {
      fail "$library_name: $name is [dict get $pins $name], the netlist's port is $direction"
    }
  }
  dict for {name direction} $pins {
    if {![dict exists $ports $name] && [llength [dict filter $ports key "$name\\\[*"]] == 0} {
      fail "$library_name: pin $name is no port of the netlist"
    }
  }
  puts "$library_name: [dict size $pins] pins and buses"
}

# LEF pins, outline and obstructions
if {$lef} {
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    fail "the abstract has no macro $top"
  } else {
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    lassign $::env(VIEWS_DIE) die_width die_height
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    puts "abstract $width x $height um, class [$master getType]"
    if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
      fail "abstract is $width x $height um, the die $die_width x $die_height"
    }
    set signals 0
    set supplies {}
    foreach term [$master getMTerms] {
      set name [$term getName]
      set type [$term getSigType]
      set layers [lsort -unique [lmap box [[lindex [$term getMPins] 0] getGeometry] {[$box getTechLayer] getName}]]
      if {$type in {POWER GROUND}} {
        lappend supplies "$name ($type, [join $layers {, }])"
        continue
      }
      incr signals
      set direction [string tolower [$term getIoType]]
      if {![dict exists $ports $name]} {
        fail "abstract pin $name is no port of the netlist"
      } elseif {[dict get $ports $name] ne $direction} {
        fail "abstract pin $name is $direction, the netlist's port is [dict get $ports $name]"
      }
    }
    if {$signals != [dict size $ports]} {
      fail "abstract has $signals signal pins for [dict size $ports] port bits"
    }
    if {[llength $supplies] == 0} {
      fail "abstract has no supply pins"
    }
    puts "supply pins: [join $supplies {; }]"
    set blocked [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
    puts "obstructions on [join $blocked { }]"
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      if {$layer ni $blocked} {
        fail "abstract leaves $layer open"
      }
    }
  }
}

# timing through the model, core clock
# The models' arcs start at the clk pin and hold the block's clock tree, which the timer takes off again for an
# ideal clock, and then from the other corner's model where both are loaded. The clock is therefore propagated.
create_clock -name clk -period [sta::time_sta_ui 1.111e-9] [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
foreach corner $corners {
  foreach side {max min} {
    if {[llength [find_timing_paths -scenes $corner -path_delay $side]] == 0} {
      fail "no $side path through the $corner model"
    }
  }
  report_checks -scenes $corner -path_delay min_max -format end
}

if {$failures > 0} {
  exit 1
}
puts "PASS read_model"
