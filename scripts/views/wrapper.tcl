lassign $argv netlist_file wrapper_file

# ports of the top module, up to its first wire
set netlist [open $netlist_file]
set top ""
set ports {}
while {[gets $netlist line] >= 0} {
  if {$top eq "" && [regexp {^\s*module\s+(\S+)} $line -> top]} {
    continue
  }
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\S+)\s*;} $line -> direction range name]} {
    lappend ports [list $direction [string trim $range] $name]
  } elseif {[regexp {^\s*(wire|endmodule)} $line]} {
    break
  }
}
close $netlist
if {$top eq "" || [llength $ports] == 0} {
  puts stderr "no module with ports in $netlist_file"
  exit 1
}

# the block as one cell, every port passed through
set wrapper [open $wrapper_file w]
puts $wrapper "module ${top}_wrapper ([join [lmap port $ports {lindex $port 2}] {, }]);"
foreach port $ports {
  lassign $port direction range name
  puts $wrapper "  $direction [string trim "$range $name"];"
}
puts $wrapper "  $top block ([join [lmap port $ports {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
puts "[llength $ports] ports of $top"
