set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# slow corner cells first, since the first library sets the units; the macros are in ns and come last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

set_dont_use $::env(SYNTH_DONT_USE)

# registers stay as written, for the RTL equivalence check and scan
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set defines {}
foreach define $::env(SYNTH_DEFINES) {
    lappend defines -define $define
}
read_rtl -top $top {*}$defines {*}$::env(SYNTH_RTL)
link_design $top

# a clock gate is kept even where its enable looks constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir [file dirname $::env(SIGNOFF_SDC_HELPER)] $::env(SYNTH_SDC)

synthesize -stages $out/stages

write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt

# cell count and threshold mix, macros included
set cells [get_cells -hierarchical *]
set counts [dict create buffer 0 tie 0 slvt 0 lvt 0 rvt 0 macro 0]
foreach cell $cells {
    set name [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        dict incr counts macro
        continue
    }
    if {[string match BUF* $name]} { dict incr counts buffer }
    if {[string match TIE* $name]} { dict incr counts tie }
    switch -glob -- $name {
        *_ASAP7_75t_SL { dict incr counts slvt }
        *_ASAP7_75t_L { dict incr counts lvt }
        *_ASAP7_75t_R { dict incr counts rvt }
    }
}
set total [llength $cells]
set standard [expr {$total - [dict get $counts macro]}]
set summary [list \
    "cells $total" \
    "logic_cells [expr {$total - [dict get $counts buffer] - [dict get $counts tie]}]" \
    "macros [dict get $counts macro]" \
    "slvt_cells [dict get $counts slvt]" \
    "lvt_cells [dict get $counts lvt]" \
    "rvt_cells [dict get $counts rvt]" \
    [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts slvt] / max(1, $standard)}]] \
    [format "worst_slack_ps %s" [expr {[worst_slack -max] > 1e29 ? "none" : [format %.1f [worst_slack -max]]}]] \
    [format "total_negative_slack_ps %.1f" [total_negative_slack -max]]]
set file [open $out/figures.txt w]
puts $file [join $summary \n]
close $file
puts [join $summary \n]
