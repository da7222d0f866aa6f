# Shared by the pin-table generators of the integration notes: the interfaces
# and their order, the reStructuredText tables, and the splice of the
# generated text between its markers. The caller defines fail.

# interfaces in document order, by port prefix
set interfaces {
  clock  "Clocks and core reset"
  lsu    "Load-store unit"
  tlb    "Data TLB"
  l2     "L2 channels"
  axi    "AXI4-Lite slave and its reset"
  scan   "Scan"
}
proc interface_of {port} {
  switch -regexp -- $port {
    {^(clk|rst_n|clk_axi_en)$} { return clock }
    {^lsu_} { return lsu }
    {^tlb_} { return tlb }
    {^l2_} { return l2 }
    {^axi_} { return axi }
    {^scan_} { return scan }
  }
  return ""
}

# simple reStructuredText table from a header and rows of cells
proc rst_table {header body} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $body {
    set column 0
    foreach cell $row {
      lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      incr column
    }
  }
  set rule [join [lmap width $widths {string repeat "=" $width}] " "]
  set text [list $rule [table_line $widths $header] $rule]
  foreach row $body {
    lappend text [table_line $widths $row]
  }
  lappend text $rule
  return $text
}

proc table_line {widths cells} {
  set padded [lmap width $widths cell $cells {format "%-*s" $width $cell}]
  return [string trimright [join $padded " "]]
}

# the document with the lines between its two markers, markers included, replaced by the text
proc splice_document {document_path begin_marker end_marker text} {
  if {[catch {open $document_path} document]} {
    fail "cannot read $document_path"
  }
  set lines [split [read $document] "\n"]
  close $document
  set begin [lsearch -exact -all $lines $begin_marker]
  set end [lsearch -exact -all $lines $end_marker]
  if {[llength $begin] != 1 || [llength $end] != 1 || $end <= $begin} {
    fail "$document_path needs one \"$begin_marker\" line and one \"$end_marker\" line after it"
  }
  return [join [concat [lrange $lines 0 [expr {$begin - 1}]] $text [lrange $lines [expr {$end + 1}] end]] "\n"]
}
