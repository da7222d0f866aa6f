# usage: CHECK_DEF=<routed DEF> CHECK_SPEF=<extracted SPEF> CHECK_CORNER=SS|FF CHECK_REPORT=<file>
# [CHECK_EXCERPT=<file> CHECK_GENERATOR=<command>] [CHECK_FORWARD=1]
# Worst path of each class of the functional mode at one corner: setup at SS, hold at FF. One corner is
# loaded a session, so that no view of the other corner leaks into the clock latencies.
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

source [file join [file dirname [info script]] read_layout.tcl]

read_corner_timing $corner $::env(CHECK_SPEF)

set check [expr {$corner eq "SS" ? "max" : "min"}]
set kind [expr {$corner eq "SS" ? "setup" : "hold"}]

# path classes
set macro_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "direction == input"]
set data_macros [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
set reverse_macros [get_cells -hierarchical -filter "ref_name == fakeram7_256x34 && full_name =~ reverse_index*"]
set load_data_flops [get_cells -hierarchical -filter "full_name =~ load_align.load_data*"]
set classes [list \
  "LSU request to macro pins" [list -from [get_ports -filter "direction == input" lsu_req_*] -to $macro_inputs] \
  "every path into macro pins" [list -to $macro_inputs] \
  "data macros to read-data flops" [list -from $data_macros] \
  "load-data out" [list -to [get_ports lsu_resp_data*]] \
  "alias loop from reverse-index macros" [list -from $reverse_macros] \
  "TLB in" [list -from [get_ports tlb_*]] \
  "L2 in" [list -from [get_ports -filter "direction == input" l2_*]] \
  "L2 out" [list -to [get_ports -filter "direction == output" l2_*]] \
  "AXI in" [list -from [get_ports -filter "direction == input" axi_*]] \
  "AXI out" [list -to [get_ports -filter "direction == output" axi_*]] \
  "store merge into data macros" [list -from $data_macros \
    -to [get_pins -of_objects $data_macros -filter "direction == input"]] \
  "reset and clock phase in" [list -from [get_ports {rst_n clk_axi_en}]] \
  "clk to clk_axi" [list -from [get_clocks clk] -to [get_clocks clk_axi]] \
  "clk_axi to clk" [list -from [get_clocks clk_axi] -to [get_clocks clk]] \
]
if {[info exists ::env(CHECK_FORWARD)] && $::env(CHECK_FORWARD)} {
  set pending [get_cells -hierarchical -filter "full_name =~ restart.pending_loads.*"]
  if {[llength $pending] == 0} {
    puts "FAIL worst_paths: no pending-load cells in the restart revision"
    exit 1
  }
  lappend classes "forward leg" [list -through [get_pins -of_objects $pending] -to $load_data_flops]
}

# Excerpt of one path report: start and end, launch and capture clock terms, the largest stages and the
# totals. Each line is copied as the report prints it, and the times of every section must add up, so
# that a line read wrongly fails the run.
set largest_stages 5
proc path_excerpt {name text slack} {
  set header {}
  set launch {}
  set stages {}
  set capture {}
  set arrival ""
  set required ""
  set reported_slack ""
  set closing {}
  set section header
  set time ""
  foreach line [split $text \n] {
    if {[string trim $line] eq "" || [regexp {^-+$} $line]} {
      continue
    }
    switch $section {
      header {
        if {[regexp {^(Startpoint|Endpoint): } $line]} {
          lappend header $line
        } elseif {[regexp {^\s+\(} $line] && [llength $header] > 0} {
          lset header end "[lindex $header end] [string trim $line]"
        } elseif {[regexp {^Fanout\s+Delay\s+Time\s+Description$} $line]} {
          set columns $line
          set section launch
        } elseif {![regexp {^Path (Group|Type): } $line]} {
          error "unexpected line in the header of $name: $line"
        }
        continue
      }
      summary {
        if {[regexp {^\s*(-?[0-9]+\.[0-9])\s+slack \((MET|VIOLATED)\)$} $line -> reported_slack]} {
          lappend closing $line
          set section done
        } elseif {![regexp {^\s*-?[0-9]+\.[0-9]\s+data (required|arrival) time$} $line]} {
          error "unexpected line in the summary of $name: $line"
        }
        continue
      }
      done {
        error "unexpected line after the slack of $name: $line"
      }
    }

    # fanout, delay and time, or the time alone
    if {[regexp {^\s*(?:[0-9]+\s+)?(-?[0-9]+\.[0-9])\s+(-?[0-9]+\.[0-9])\s+(?:([v^])\s+)?(\S.*)$} $line -> delay at edge what]} {
    } elseif {[regexp {^\s*(-?[0-9]+\.[0-9])\s+(?:([v^])\s+)?(\S.*)$} $line -> at edge what]} {
      set delay ""
    } else {
      error "unparsed line in $name: $line"
    }
    if {$time ne "" && abs($time + ($delay eq "" ? 0 : $delay) - $at) > 0.16} {
      error "times of $name do not add up at: $line"
    }
    set time $at
    set pin [expr {$edge ne "" && ![string match "* external delay" $what]}]
    if {$what eq "data arrival time"} {
      set arrival $line
      set section capture
      set time ""
      continue
    }
    if {$what eq "data required time"} {
      set required $line
      set section summary
      continue
    }
    # clock terms of no delay are left out, the port budgets are not
    set term [expr {[string match "* external delay" $what] || ($delay ne "" && $delay != 0)}]
    if {$section eq "launch"} {
      if {$pin} {
        lappend stages [list $delay $line]
      } elseif {$term} {
        lappend launch $line
      }
    } elseif {$pin || $term} {
      lappend capture $line
    }
  }
  if {[llength $header] != 2 || [llength $stages] < 2 || $arrival eq "" || $required eq "" || $reported_slack eq ""} {
    error "the report of $name lacks its start, end, stages, arrival, required time or slack"
  }
  if {abs($reported_slack - $slack) > 0.06} {
    error "the report of $name gives slack $reported_slack, the path $slack"
  }

  # the launch pin and the endpoint pin stay, and of the stages between them the largest; each run of
  # smaller stages is summed on one line
  set inner [lrange $stages 1 end-1]
  set kept [lrange [lsort -real -decreasing -index 0 $inner] 0 [expr {$::largest_stages - 1}]]
  set body [list [lindex $stages 0 1]]
  set skipped {}
  foreach stage [concat $inner [list [lindex $stages end]]] {
    if {$stage ni $kept && $stage ne [lindex $stages end]} {
      lappend skipped [lindex $stage 0]
      continue
    }
    if {[llength $skipped] > 0} {
      lappend body [format "%13.1f%10s%d smaller stage%s" [tcl::mathop::+ {*}$skipped] "" [llength $skipped] \
        [expr {[llength $skipped] > 1 ? "s" : ""}]]
      set skipped {}
    }
    lappend body [lindex $stage 1]
  }

  return [concat $header [list $columns] $launch $body [list $arrival ""] $capture [list $required] $closing]
}

set report $::env(CHECK_REPORT)
close [open $report w]
set excerpt {}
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
  with_output_to_variable text [list report_checks -path_delay $check {*}$options -format full -digits 1 -fields {fanout}]
  set out [open $report a]
  puts $out "== $name, $kind at $corner, slack [format %.1f $slack] ps"
  puts $out $text
  close $out
  if {[catch {path_excerpt $name $text $slack} lines]} {
    puts "FAIL worst_paths: $lines"
    set status 1
    continue
  }
  lappend excerpt "" "== $name, $kind at $corner, slack [format %+.1f $slack] ps" {*}$lines
}

# The project's target for a metal-only fix at 1 GHz: every class with +20 ps of setup at SS and +5 ps of
# hold at FF. A figure, not a failure: the report says which classes miss it.
set target [expr {$corner eq "SS" ? 20.0 : 5.0}]
set short_classes {}
foreach {name options} $classes {
  set paths [find_timing_paths -path_delay $check {*}$options -group_path_count 1]
  if {[llength $paths] > 0 && [get_property [lindex $paths 0] slack] < $target} {
    lappend short_classes $name
  }
}
set line [format "target %+.0f ps of %s: %d of %d classes below it%s" $target $kind [llength $short_classes] \
  [expr {[llength $classes] / 2}] [expr {[llength $short_classes] ? " ([join $short_classes {, }])" : ""}]]
puts $line
lappend excerpt "" "== $line"

# Each macro's clock arrival against the registers' mean, late and early. A port's path counts from the
# registers' late mean at SS and early mean at FF, and a macro captures it with its early arrival at SS and
# its late one at FF: the last column is the macro's arrival as that check takes it.
set macro_cells [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set register_sums {max 0.0 min 0.0}
set register_count 0
set macro_arrivals {}
foreach pin [concat [all_registers -clock clk -clock_pins -edge_triggered] [get_pins -of_objects $macro_cells -filter "name == clk"]] {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    puts "FAIL worst_paths: no clock arrival at [get_full_name $pin]"
    set status 1
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {[string match fakeram* [get_property $cell ref_name]]} {
    lappend macro_arrivals [list [get_full_name $cell] $late $early]
  } else {
    dict set register_sums max [expr {[dict get $register_sums max] + $late}]
    dict set register_sums min [expr {[dict get $register_sums min] + $early}]
    incr register_count
  }
}
set macro_arrivals [lsort -unique $macro_arrivals]
if {$register_count == 0 || [llength $macro_arrivals] != 24} {
  puts "FAIL worst_paths: $register_count register and [llength $macro_arrivals] macro clock pins, where 24 macros are"
  set status 1
} else {
  set mean_late [expr {[dict get $register_sums max] / $register_count}]
  set mean_early [expr {[dict get $register_sums min] / $register_count}]
  set line [format "== macros' clock at %s against the registers' mean, late %.1f ps and early %.1f ps (%d registers)" \
    $corner $mean_late $mean_early $register_count]
  puts $line
  lappend excerpt "" $line [format "%-44s %9s %9s %9s" macro late early "port check"]
  foreach entry [lsort -index 0 $macro_arrivals] {
    lassign $entry name late early
    set check [expr {$corner eq "SS" ? $early - $mean_late : $late - $mean_early}]
    set line [format "%-44s %+6.1f ps %+6.1f ps %+6.1f ps" $name [expr {$late - $mean_late}] \
      [expr {$early - $mean_early}] $check]
    puts "macro clock $line"
    lappend excerpt $line
  }
}

# the excerpt is written only when every class was found and read
if {[info exists ::env(CHECK_EXCERPT)] && $::env(CHECK_EXCERPT) ne ""} {
  file delete $::env(CHECK_EXCERPT)
  if {$status == 0} {
    set generator [expr {[info exists ::env(CHECK_GENERATOR)] && $::env(CHECK_GENERATOR) ne ""
      ? $::env(CHECK_GENERATOR) : "scripts/worst_paths.tcl"}]
    file mkdir [file dirname $::env(CHECK_EXCERPT)]
    set out [open $::env(CHECK_EXCERPT) w]
    puts $out "$generator: worst $kind path of each class at $corner, functional mode, on sign-off's extraction"
    puts $out [join $excerpt \n]
    close $out
    puts "EXCERPT $::env(CHECK_EXCERPT)"
  }
}
exit $status
