source [file join [file dirname [info script]] read_layout.tcl]

foreach name {CHECK_SPEF CHECK_CORNER CHECK_REPORT METAL_ECO_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL metal_eco_paths: $name is not set"
    exit 2
  }
}
set corner $::env(CHECK_CORNER)
if {$corner ni {SS FF}} {
  puts "FAIL metal_eco_paths: corner $corner is neither SS nor FF"
  exit 2
}
foreach file [list $::env(CHECK_SPEF) $::env(METAL_ECO_CELLS)] {
  if {![file readable $file]} {
    puts "FAIL metal_eco_paths: no file $file"
    exit 2
  }
}

# one corner a session
read_corner_timing $corner $::env(CHECK_SPEF)

set check [expr {$corner eq "SS" ? "max" : "min"}]
set kind [expr {$corner eq "SS" ? "setup" : "hold"}]

proc path_line {label paths} {
  if {[llength $paths] == 0} {
    return [format "%-34s %8s" $label "no path"]
  }
  set path [lindex $paths 0]
  return [format "%-34s %8.1f ps  %s to %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# worst path of the layout, then the worst through each cell that the change rewired
set lines [list [path_line "worst $kind at $corner" [find_timing_paths -path_delay $check -group_path_count 1]]]
set file [open $::env(METAL_ECO_CELLS)]
set names [split [string trim [read $file]] "\n"]
close $file
set through {}
foreach name $names {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    lappend lines [format "%-34s %8s" $name "not in this layout"]
    continue
  }
  set pins {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] ne "CLK"} {
      lappend pins $pin
    }
  }
  lappend through {*}$pins
  lappend lines [path_line $name [find_timing_paths -path_delay $check -through $pins -group_path_count 1]]
}

set report [open $::env(CHECK_REPORT) w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report

if {[llength $through] > 0} {
  report_checks -path_delay $check -through $through -format full_clock_expanded -fields {fanout cap slew}
}
