source [file join [file dirname [info script]] read_layout.tcl]

# chains in the netlist, from each scan_in bit to its scan_out bit, and
# whether each inverts overall (every SDFH stage does, through QN)
set chain_count [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : 8}]

# Repair may turn a chain's inverter into a clock inverter (CKINVDC), and
# hold repair adds delay cells (HB), so both count as repeaters.
proc repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

# next scan input or scan output from a net, through buffers and inverters
proc reached {net inversion} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversion]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[repeater $inst]} {
      set step [inverter $inst]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[reached [$output getNet] [expr {$inversion ^ $step}]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop [$inst getName] $inversion]
    }
  }
  return $found
}

set failures 0
set plusargs [list +chain_count=$chain_count]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "FAIL scan_chains: scan_in\[$chain\] is missing or unconnected"
    incr failures
    continue
  }
  set net [$bterm getNet]
  set inversion 0
  set length 0
  set seen {}
  set last "scan_in\[$chain\]"
  while {1} {
    set next [reached $net $inversion]
    if {[llength $next] == 0} {
      puts "FAIL scan_chains: chain $chain stops after $length flops, at $last"
      incr failures
      break
    }
    if {[llength $next] > 1} {
      puts "FAIL scan_chains: chain $chain branches after $length flops, at $last, to [lmap entry $next {lindex $entry 1}]"
      incr failures
      break
    }
    lassign [lindex $next 0] kind name inversion
    if {$kind eq "port"} {
      if {$name ne "scan_out\[$chain\]"} {
        puts "FAIL scan_chains: chain $chain ends on $name"
        incr failures
      } else {
        lappend plusargs +chain_length_$chain=$length +chain_inversion_$chain=$inversion
        lappend lengths $length
      }
      break
    }
    if {[dict exists $seen $name]} {
      puts "FAIL scan_chains: chain $chain loops at $name"
      incr failures
      break
    }
    dict set seen $name 1
    set last $name
    incr length
    set inversion [expr {$inversion ^ 1}]
    set net [[[$block findInst $name] findITerm QN] getNet]
    if {$net eq "NULL"} {
      puts "FAIL scan_chains: chain $chain stops at $name"
      incr failures
      break
    }
  }
}

if {$failures > 0} {
  exit 1
}
puts "chains of $lengths flops"
if {[info exists ::env(CHECK_PLUSARGS)]} {
  set out [open $::env(CHECK_PLUSARGS) w]
  puts $out [join $plusargs \n]
  close $out
}
