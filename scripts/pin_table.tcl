set begin_marker ".. begin generated pin table"
set end_marker ".. end generated pin table"

proc fail {message} {
  puts stderr "pin_table: $message"
  exit 1
}

if {[llength $argv] != 2} {
  fail "usage: tclsh scripts/pin_table.tcl PIN_TABLE DOCUMENT"
}
lassign $argv table_path document_path

source [file join [file dirname [info script]] pin_docs.tcl]

# read the pin table
if {[catch {open $table_path} table]} {
  fail "cannot read $table_path"
}
set rows {}
set seen {}
set line_number 0
while {[gets $table line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] < 4 || [llength $fields] > 5} {
    fail "$table_path:$line_number: expected port, edge, layer, position and an optional step"
  }
  lassign $fields port edge layer first step
  if {$edge ni {south north west east}} {
    fail "$table_path:$line_number: unknown edge $edge"
  }
  if {![regexp {^M[1-9]$} $layer]} {
    fail "$table_path:$line_number: unknown layer $layer"
  }
  if {![string is double -strict $first] || ($step ne "" && ![string is double -strict $step])} {
    fail "$table_path:$line_number: position or step is not a number"
  }
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> name high low]} {
    if {$high < $low} {
      fail "$table_path:$line_number: bus $port runs downwards"
    }
    if {$step eq "" || $step == 0} {
      fail "$table_path:$line_number: bus $port has no step"
    }
    set count [expr {$high - $low + 1}]
  } elseif {[regexp {^\w+$} $port]} {
    if {$step ne ""} {
      fail "$table_path:$line_number: single port $port has a step"
    }
    set name $port
    set count 1
  } else {
    fail "$table_path:$line_number: cannot read port $port"
  }
  if {[dict exists $seen $port]} {
    fail "$table_path:$line_number: $port is listed twice"
  }
  dict set seen $port 1
  set interface [interface_of $name]
  if {$interface eq ""} {
    fail "$table_path:$line_number: $port belongs to no interface"
  }
  lappend rows [list $interface $port $edge $layer $count $first $step]
}
close $table
if {[llength $rows] == 0} {
  fail "$table_path holds no pins"
}

proc position {value} {
  return [format %.3f $value]
}

# generated text
set text {}
lappend text $begin_marker
lappend text ""
lappend text "The tables below are generated from the pin table $table_path by"
lappend text "scripts/pin_table.tcl (\`\`make docs\`\`), and \`\`make check-docs\`\` fails when"
lappend text "they differ from it. They are not edited by hand."
lappend text ""

set counts {}
foreach row $rows {
  lassign $row interface port edge layer count
  dict incr counts "$edge $layer" $count
}
set body {}
set total 0
foreach edge {south north west east} {
  foreach key [lsort [dict keys $counts "$edge *"]] {
    lappend body [list $edge [lindex $key 1] [dict get $counts $key]]
    incr total [dict get $counts $key]
  }
}
lappend body [list all "" $total]
lappend text ".. table:: Pins on each edge"
lappend text ""
foreach line [rst_table {edge layer pins} $body] {
  lappend text "   $line"
}
lappend text ""

foreach {interface title} $interfaces {
  set body {}
  foreach row $rows {
    lassign $row row_interface port edge layer count first step
    if {$row_interface ne $interface} {
      continue
    }
    if {$count == 1} {
      lappend body [list "``$port``" $edge $layer 1 [position $first] "" ""]
    } else {
      set last [expr {$first + ($count - 1) * $step}]
      lappend body [list "``$port``" $edge $layer $count [position $first] [position $last] [position $step]]
    }
  }
  if {[llength $body] == 0} {
    continue
  }
  lappend text ".. table:: $title"
  lappend text ""
  foreach line [rst_table {port edge layer pins "low bit (um)" "high bit (um)" "step (um)"} $body] {
    lappend text "   $line"
  }
  lappend text ""
}
lappend text $end_marker

# splice into the document
puts -nonewline [splice_document $document_path $begin_marker $end_marker $text]
