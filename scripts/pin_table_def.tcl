set begin_marker ".. begin generated compact pin table"
set end_marker ".. end generated compact pin table"

proc fail {message} {
  puts stderr "pin_table_def: $message"
  exit 1
}

if {[llength $argv] != 3} {
  fail "usage: tclsh scripts/pin_table_def.tcl PIN_TABLE DEF DOCUMENT"
}
lassign $argv table_path def_path document_path

source [file join [file dirname [info script]] pin_docs.tcl]

# ports and bus slices of the pin table, in its order
if {[catch {open $table_path} table]} {
  fail "cannot read $table_path"
}
set rows {}
set table_bits {}
set line_number 0
while {[gets $table line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set port [lindex [regexp -all -inline {\S+} $line] 0]
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> name high low]} {
    if {$high < $low} {
      fail "$table_path:$line_number: bus $port runs downwards"
    }
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend bits "$name\[$bit\]"
    }
  } elseif {[regexp {^\w+$} $port]} {
    set name $port
    set bits [list $port]
  } else {
    fail "$table_path:$line_number: cannot read port $port"
  }
  set interface [interface_of $name]
  if {$interface eq ""} {
    fail "$table_path:$line_number: $port belongs to no interface"
  }
  foreach bit $bits {
    if {[dict exists $table_bits $bit]} {
      fail "$table_path:$line_number: $bit is listed twice"
    }
    dict set table_bits $bit $port
  }
  lappend rows [list $interface $port $bits]
}
close $table
if {[llength $rows] == 0} {
  fail "$table_path holds no pins"
}

# shape of a pin in its own frame, turned by the pin's orientation
proc orient_box {orient x1 y1 x2 y2} {
  switch $orient {
    N { set corners [list $x1 $y1 $x2 $y2] }
    S { set corners [list [expr {-$x1}] [expr {-$y1}] [expr {-$x2}] [expr {-$y2}]] }
    W { set corners [list [expr {-$y1}] $x1 [expr {-$y2}] $x2] }
    E { set corners [list $y1 [expr {-$x1}] $y2 [expr {-$x2}]] }
    FN { set corners [list [expr {-$x1}] $y1 [expr {-$x2}] $y2] }
    FS { set corners [list $x1 [expr {-$y1}] $x2 [expr {-$y2}]] }
    FW { set corners [list $y1 $x1 $y2 $x2] }
    FE { set corners [list [expr {-$y1}] [expr {-$x1}] [expr {-$y2}] [expr {-$x2}]] }
    default { return "" }
  }
  lassign $corners ax ay bx by
  return [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}

# one statement of the PINS section: name, use, layer, shapes and placement
proc read_pin {tokens} {
  set name [string map {\\ ""} [lindex $tokens 1]]
  set pin [dict create name $name use SIGNAL layers {} boxes {} placements {} unsupported {}]
  set count [llength $tokens]
  for {set index 2} {$index < $count} {incr index} {
    if {[lindex $tokens $index] ne "+"} {
      continue
    }
    set keyword [lindex $tokens [expr {$index + 1}]]
    switch $keyword {
      USE {
        dict set pin use [lindex $tokens [expr {$index + 2}]]
      }
      LAYER {
        dict lappend pin layers [lindex $tokens [expr {$index + 2}]]
        set open [lsearch -exact -start $index $tokens "("]
        lassign [lrange $tokens [expr {$open + 1}] [expr {$open + 2}]] x1 y1
        lassign [lrange $tokens [expr {$open + 5}] [expr {$open + 6}]] x2 y2
        dict lappend pin boxes [list $x1 $y1 $x2 $y2]
      }
      PLACED - FIXED - COVER {
        set open [expr {$index + 2}]
        lassign [lrange $tokens [expr {$open + 1}] [expr {$open + 4}]] x y close orient
        dict lappend pin placements [list $x $y $orient]
      }
      POLYGON - VIA {
        dict lappend pin unsupported $keyword
      }
    }
  }
  return $pin
}

# die and pins of the DEF
if {![file isfile $def_path] || ![file readable $def_path]} {
  fail "cannot read $def_path"
}
set dbu ""
set die ""
set pins {}
set pins_ended 0
set reading [catch {
  set def [open $def_path]
  set section header
  set statement ""
  while {[gets $def line] >= 0} {
    set line [string trim $line]
    if {$section eq "header"} {
      if {[regexp {^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line -> dbu]} {
        continue
      }
      if {[regexp {^DIEAREA\s} $line] || $statement ne ""} {
        append statement " $line"
        if {[string match "*;" $line]} {
          set die [regexp -all -inline -- {-?\d+} $statement]
          set statement ""
        }
        continue
      }
      if {[regexp {^PINS\s+\d+\s*;} $line]} {
        set section pins
      }
      continue
    }
    if {[regexp {^END\s+PINS} $line]} {
      set pins_ended 1
      break
    }
    append statement " $line"
    if {[string match "*;" $line]} {
      set tokens [regexp -all -inline {\S+} $statement]
      if {[lindex $tokens 0] ne "-" || [llength $tokens] < 2} {
        error "cannot read the pin statement \"[string trim $statement]\""
      }
      lappend pins [read_pin $tokens]
      set statement ""
    }
  }
  close $def
} message]
if {$reading} {
  fail "cannot read $def_path: $message"
}
if {$dbu eq ""} {
  fail "$def_path has no UNITS DISTANCE MICRONS"
}
if {[llength $die] != 4} {
  fail "$def_path has no rectangular DIEAREA"
}
if {!$pins_ended} {
  fail "$def_path has no complete PINS section"
}
lassign $die die_x1 die_y1 die_x2 die_y2
set die_west [expr {min($die_x1, $die_x2)}]
set die_south [expr {min($die_y1, $die_y2)}]
set die_east [expr {max($die_x1, $die_x2)}]
set die_north [expr {max($die_y1, $die_y2)}]

# edge, layer and position along the edge of every signal pin
set placed {}
foreach pin $pins {
  set name [dict get $pin name]
  if {[dict get $pin use] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $table_bits $name]} {
    fail "$def_path places $name, which $table_path does not name"
  }
  if {[llength [dict get $pin unsupported]] > 0} {
    fail "$name has a [lindex [dict get $pin unsupported] 0] shape, which is not read"
  }
  set placements [dict get $pin placements]
  if {[llength $placements] == 0} {
    fail "$name has no placement in $def_path"
  }
  if {[llength $placements] > 1 || [llength [dict get $pin boxes]] != 1} {
    fail "$name has more than one shape in $def_path"
  }
  lassign [lindex $placements 0] x y orient
  set box [orient_box $orient {*}[lindex [dict get $pin boxes] 0]]
  if {$box eq "" || ![string is integer -strict $x] || ![string is integer -strict $y]} {
    fail "cannot read the placement of $name in $def_path"
  }
  lassign $box x1 y1 x2 y2
  set x1 [expr {$x + $x1}]
  set x2 [expr {$x + $x2}]
  set y1 [expr {$y + $y1}]
  set y2 [expr {$y + $y2}]
  set edges {}
  if {$y1 == $die_south} { lappend edges south }
  if {$y2 == $die_north} { lappend edges north }
  if {$x1 == $die_west} { lappend edges west }
  if {$x2 == $die_east} { lappend edges east }
  if {[llength $edges] != 1} {
    fail "$name does not lie on exactly one edge of the die"
  }
  set edge [lindex $edges 0]
  if {$edge in {south north}} {
    set along [expr {(($x1 + $x2) / 2.0 - $die_west) / $dbu}]
  } else {
    set along [expr {(($y1 + $y2) / 2.0 - $die_south) / $dbu}]
  }
  dict set placed $name [list $edge [lindex [dict get $pin layers] 0] $along]
}

proc micrometres {units} {
  return [format %.3f [expr {$units / double($::dbu)}]]
}

# generated text
set text {}
lappend text $begin_marker
lappend text ""
lappend text "The tables below are generated from the floorplan"
lappend text "$def_path and the pin table $table_path by"
lappend text "scripts/pin_table_def.tcl (\`\`make docs-compact\`\`), and"
lappend text "\`\`make check-docs-compact\`\` fails when they differ from that floorplan."
lappend text "They are not edited by hand. The die of this layout is"
lappend text "[micrometres [expr {$die_east - $die_west}]] x [micrometres [expr {$die_north - $die_south}]] um."
lappend text ""

foreach {interface title} $interfaces {
  set body {}
  foreach row $rows {
    lassign $row row_interface port bits
    if {$row_interface ne $interface} {
      continue
    }
    set sides {}
    foreach bit $bits {
      if {![dict exists $placed $bit]} {
        fail "$bit of the pin table has no placement in $def_path"
      }
      lassign [dict get $placed $bit] edge layer
      dict set sides "$edge $layer" 1
    }
    if {[dict size $sides] != 1} {
      fail "the bits of $port lie on more than one edge or layer"
    }
    lassign [dict get $placed [lindex $bits 0]] edge layer low
    set low [format %.3f $low]
    if {[llength $bits] == 1} {
      lappend body [list "``$port``" $edge $layer 1 $low ""]
    } else {
      set high [format %.3f [lindex [dict get $placed [lindex $bits end]] 2]]
      lappend body [list "``$port``" $edge $layer [llength $bits] $low $high]
    }
  }
  if {[llength $body] == 0} {
    continue
  }
  lappend text ".. table:: $title"
  lappend text ""
  foreach line [rst_table {port edge layer pins "low bit (um)" "high bit (um)"} $body] {
    lappend text "   $line"
  }
  lappend text ""
}
lappend text $end_marker

# splice into the document
puts -nonewline [splice_document $document_path $begin_marker $end_marker $text]
