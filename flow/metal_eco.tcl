source $::env(SCRIPTS_DIR)/load.tcl

# released layout, as DEF or as the router database that goes with it. Read
# from a DEF, the supply pins listed under NETS join the special nets, so the
# DEF written at the end lists them under SPECIALNETS alone, on the same nets.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set start $::env(METAL_ECO_START)
if {[file extension $start] eq ".def"} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEF) {
    read_lef $lef
  }
  if {[env_var_exists_and_non_empty ADDITIONAL_LEFS]} {
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
  }
  read_def $start
} else {
  read_db $start
}
set block [ord::get_db_block]
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
utl::info FLW 980 "metal-only change [file tail [file dirname $::env(METAL_ECO_CHANGE)]] on [file tail $start]"

# A refused change stops the stage before anything is written, so that no
# result of it can be mistaken for a layout.
proc refuse {message} {
  utl::error FLW 981 "change refused: $message"
}

# procedures of the change script
proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    refuse "no instance $name"
  }
  return $inst
}

proc find_pin {instance pin} {
  set iterm [[find_instance $instance] findITerm $pin]
  if {$iterm eq "NULL"} {
    refuse "no pin $instance/$pin"
  }
  return $iterm
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    refuse "no net $name"
  }
  return $net
}

proc pin_net {instance pin} {
  set net [[find_pin $instance $pin] getNet]
  if {$net eq "NULL"} {
    refuse "$instance/$pin is not connected"
  }
  return [$net getName]
}

proc net_driver {net} {
  foreach iterm [[find_net $net] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  refuse "net $net has no driving cell"
}

proc net_loads {net} {
  set loads {}
  foreach iterm [[find_net $net] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

proc cell_master {instance} {
  return [[[find_instance $instance] getMaster] getName]
}

proc create_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    refuse "net $name exists already"
  }
  odb::dbNet_create $block $name
  puts "  net $name created"
  return $name
}

# Spares and their tie nets are dont_touch, which the database also holds
# against rewiring. The mark is lifted for the one connection and set again.
proc rewire {iterm net} {
  set objects [list [$iterm getInst]]
  if {[$iterm getNet] ne "NULL"} {
    lappend objects [$iterm getNet]
  }
  if {$net ne "NULL"} {
    lappend objects $net
  }
  set held {}
  foreach object $objects {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
}

proc disconnect_pin {instance pin} {
  set iterm [find_pin $instance $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    rewire $iterm NULL
    puts "  $instance/$pin taken off [$net getName]"
  }
}

proc connect_pin {instance pin net} {
  set iterm [find_pin $instance $pin]
  set target [find_net $net]
  set old [$iterm getNet]
  if {$old eq $target} {
    return
  }
  rewire $iterm $target
  puts "  $instance/$pin to $net[expr {$old eq "NULL" ? "" : ", from [$old getName]"}]"
}

# a spare's pin goes to a low net of its own cluster, any other pin to that of
# the nearest spare tie cell
proc tie_low {instance pin} {
  set block [ord::get_db_block]
  lassign [[find_instance $instance] getLocation] x y
  set pattern spare_*_low_*
  if {[regexp {^spare_([0-9]+)_} $instance -> cluster]} {
    set pattern spare_${cluster}_low_*
  }
  set best ""
  set best_distance 0
  foreach net [$block getNets] {
    if {![string match $pattern [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] tie_x tie_y
        set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [$net getName]
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    refuse "no spare tie net for $instance/$pin"
  }
  connect_pin $instance $pin $best
}

# snapshots
proc instance_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

proc connection_snapshot {block} {
  set connections [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

proc wire_snapshot {block} {
  set wires [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set wires [$net getName] {}
    } else {
      set box [$wire getBBox]
      dict set wires [$net getName] [list [$wire getLength] [$wire length] [$wire count] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $wires
}

proc cell_changes {before after} {
  set changes {}
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      lappend changes "$name ([lindex $cell 0]) removed"
    } elseif {[dict get $after $name] ne $cell} {
      lappend changes "$name changed from {$cell} to {[dict get $after $name]}"
    }
  }
  dict for {name cell} $after {
    if {![dict exists $before $name]} {
      lappend changes "$name ([lindex $cell 0]) added"
    }
  }
  return $changes
}

set cells_before [instance_snapshot $block]
set connections_before [connection_snapshot $block]
set wires_before [wire_snapshot $block]

# routing settings of the flow's global route
source $::env(FASTROUTE_TCL)
source_step_tcl PRE GLOBAL_ROUTE

# change
global_route -start_incremental
if {[catch {source $::env(METAL_ECO_CHANGE)} message]} {
  refuse "the change script stopped: $message"
}

set changes [cell_changes $cells_before [instance_snapshot $block]]
if {[llength $changes] > 0} {
  refuse "a metal-only change keeps every cell as it is, fill and tie cells included: [join $changes {; }]"
}

# nets whose pins changed
set connections_after [connection_snapshot $block]
set touched {}
dict for {name pins} $connections_after {
  if {![dict exists $connections_before $name] || [dict get $connections_before $name] ne $pins} {
    lappend touched $name
  }
}
dict for {name pins} $connections_before {
  if {![dict exists $connections_after $name]} {
    refuse "net $name was removed"
  }
}
if {[llength $touched] == 0} {
  refuse "the change script changed no connection"
}

# every touched net keeps one driver, and no input of a cell on one is left open
foreach name $touched {
  set net [$block findNet $name]
  if {[$net isSpecial]} {
    refuse "supply net $name changed"
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers == 0 && $loads == 0} {
    puts "  net $name is left without pins and is removed"
    odb::dbNet_destroy $net
    continue
  }
  if {$drivers != 1} {
    refuse "net $name has $drivers drivers"
  }
  if {$loads == 0} {
    utl::warn FLW 984 "net $name drives nothing now"
  }
  foreach iterm [$net getITerms] {
    foreach other [[$iterm getInst] getITerms] {
      if {[$other isInputSignal] && [$other getNet] eq "NULL"} {
        refuse "[[$other getInst] getName]/[[$other getMTerm] getName] is left open"
      }
    }
  }
}

# cells whose pins moved
set cells {}
foreach name $touched {
  set before [expr {[dict exists $connections_before $name] ? [dict get $connections_before $name] : {}}]
  foreach pin [concat $before [dict get $connections_after $name]] {
    if {[string first / $pin] > 0 && ($pin ni $before || $pin ni [dict get $connections_after $name])} {
      lappend cells [string range $pin 0 [string last / $pin]-1]
    }
  }
}
set cells [lsort -unique $cells]
utl::info FLW 985 "[llength $cells] cells rewired: [join $cells { }]"

set rerouted {}
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  lappend rerouted $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 982 "[llength $rerouted] nets to route again: [join [lsort $rerouted] { }]"

# incremental routing of the touched nets
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/metal_eco_route_drc.rpt -verbose 1 \
  {*}[expr {[env_var_exists_and_non_empty OR_SEED] ? [list -or_seed $::env(OR_SEED)] : {}}]

set changes [cell_changes $cells_before [instance_snapshot $block]]
if {[llength $changes] > 0} {
  refuse "routing changed cells: [join $changes {; }]"
}

# other nets whose wires the router moved aside, told by their length, extent
# and shape count
set moved {}
dict for {name signature} [wire_snapshot $block] {
  if {$name ni $rerouted && [dict exists $wires_before $name] && [dict get $wires_before $name] ne $signature} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  utl::warn FLW 983 "[llength $moved] other nets have new wires: [join [lsort $moved] { }]"
} else {
  utl::info FLW 983 "no other net has new wires"
}

if {[file size $::env(REPORTS_DIR)/metal_eco_route_drc.rpt] > 0} {
  utl::warn FLW 986 "the router left violations, listed in $::env(REPORTS_DIR)/metal_eco_route_drc.rpt"
} else {
  utl::info FLW 986 "the router left no violations"
}
check_antennas -report_file $::env(REPORTS_DIR)/metal_eco_antennas.log

# the touched nets and rewired cells, for the timing report of the change
set list [open $::env(RESULTS_DIR)/metal_eco_nets.txt w]
puts $list [join [lsort $rerouted] "\n"]
close $list
set list [open $::env(RESULTS_DIR)/metal_eco_cells.txt w]
puts $list [join $cells "\n"]
close $list

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
