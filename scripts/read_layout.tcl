# kit and macro views, then the layout named by CHECK_DEF or the netlist
# named by CHECK_NETLIST
if {![info exists ::env(FLOW_HOME)]} {
  puts "FAIL: FLOW_HOME is not set"
  exit 2
}
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x34.lef

if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
  if {![file readable $::env(CHECK_DEF)]} {
    puts "FAIL: no layout at $::env(CHECK_DEF)"
    exit 2
  }
  read_def $::env(CHECK_DEF)
} elseif {[info exists ::env(CHECK_NETLIST)] && $::env(CHECK_NETLIST) ne ""} {
  if {![file readable $::env(CHECK_NETLIST)]} {
    puts "FAIL: no netlist at $::env(CHECK_NETLIST)"
    exit 2
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design wulfenite_l1d
} else {
  puts "FAIL: name a layout in CHECK_DEF or a netlist in CHECK_NETLIST"
  exit 2
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL: nothing was read"
  exit 2
}

# figure line, kept under runs/figures when CHECK_FIGURES names that folder
proc report_figure {name value} {
  set line "FIGURE $name $value"
  puts $line
  if {[info exists ::env(CHECK_FIGURES)] && $::env(CHECK_FIGURES) ne ""} {
    file mkdir $::env(CHECK_FIGURES)
    set out [open [file join $::env(CHECK_FIGURES) $name.txt] w]
    puts $out $line
    close $out
  }
}

# physical-only cells: taps, fill and decap
proc physical_only {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER}}]
}

set constraints_dir [file normalize [file join [file dirname [info script]] .. constraints]]

# timing of one corner: cells of every threshold and the macros' only view, then the parasitics and the
# functional constraints, which place the port budgets at the clock's mean arrival and so come last
proc read_corner_timing {corner spef} {
  set lib_dir $::platform/lib/NLDM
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
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc [file join $::constraints_dir func.sdc]
}
