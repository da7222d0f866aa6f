# usage: CHECK_DEF=<routed DEF> CHECK_SPEF=<extracted SPEF> CHECK_CORNER=SS|FF CHECK_REPORT=<file>
# [CHECK_FORWARD=1]
# Worst path of each class of the functional mode at one corner: setup at SS, hold at FF. One corner is
# loaded a session, so that no view of the other corner leaks into the clock latencies.
source [file join [file dirname [info script]] read_layout.tcl]

foreach name {CHECK_SPEF CHECK_CORNER CHECK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL worst_paths: $name is not set"
    exit 2
  }
}
set corner $::env(CHECK_CORNER)
if {$corner ni {SS FF}} {
  puts "FAIL worst_paths: corner $corner is neither SS nor FF"
  exit 2
}
if {![file readable $::env(CHECK_SPEF)]} {
  puts "FAIL worst_paths: no parasitics at $::env(CHECK_SPEF)"
  exit 2
}

# cells of every threshold at this corner, and the macros' only view
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach pattern [list AO_${vt}_${corner}_nldm_*.lib.gz INVBUF_${vt}_${corner}_nldm_*.lib.gz \
      OA_${vt}_${corner}_nldm_*.lib.gz SEQ_${vt}_${corner}_nldm_*.lib SIMPLE_${vt}_${corner}_nldm_*.lib.gz] {
    foreach file [glob -nocomplain $lib_dir/asap7sc7p5t_$pattern] {
      read_liberty $file
    }
  }
}
read_liberty $lib_dir/fakeram7_256x34.lib
read_liberty $lib_dir/fakeram_256x128.lib

# the constraints place the port budgets at the clock's mean arrival, so the parasitics come first
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]

set check [expr {$corner eq "SS" ? "max" : "min"}]
set kind [expr {$corner eq "SS" ? "setup" : "hold"}]

# path classes
set macro_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "direction == input"]
set data_macros [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
set reverse_macros [get_cells -hierarchical -filter "ref_name == fakeram7_256x34 && full_name =~ reverse_index*"]
set load_data_flops [get_cells -hierarchical -filter "full_name =~ load_align.load_data*"]
set classes [list \
  "LSU request to macro pins" [list -from [get_ports -filter "direction == input" lsu_req_*] -to $macro_inputs] \
  "data macros to read-data flops" [list -from $data_macros] \
  "load-data out" [list -to [get_ports lsu_resp_data*]] \
  "alias loop from reverse-index macros" [list -from $reverse_macros] \
  "TLB in" [list -from [get_ports tlb_*]] \
  "L2 in" [list -from [get_ports -filter "direction == input" l2_*]] \
  "L2 out" [list -to [get_ports -filter "direction == output" l2_*]] \
  "AXI in" [list -from [get_ports -filter "direction == input" axi_*]] \
  "AXI out" [list -to [get_ports -filter "direction == output" axi_*]] \
]
if {[info exists ::env(CHECK_FORWARD)] && $::env(CHECK_FORWARD)} {
  set pending [get_cells -hierarchical -filter "full_name =~ restart.pending_loads.*"]
  if {[llength $pending] == 0} {
    puts "FAIL worst_paths: no pending-load cells in the restart revision"
    exit 1
  }
  lappend classes "forward leg" [list -through [get_pins -of_objects $pending] -to $load_data_flops]
}

set report $::env(CHECK_REPORT)
close [open $report w]
set status 0
foreach {name options} $classes {
  set paths [find_timing_paths -path_delay $check {*}$options -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "FAIL worst_paths: no $kind path in class $name"
    set status 1
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  puts [format "%-40s %s %s %8.1f ps" $name $corner $kind $slack]
  set out [open $report a]
  puts $out "== $name, $kind at $corner, slack [format %.1f $slack] ps"
  close $out
  report_checks -path_delay $check {*}$options -format full -digits 1 -fields {fanout} >> $report
}
exit $status
