# tclsh scripts/sim_netlist.tcl NETLIST COPY
# The kit has cell models for its RVT cells only. The copy maps every
# threshold onto them, which leaves the logic as it is.
lassign $argv source copy
if {$argc != 2 || ![file readable $source]} {
  puts stderr "FAIL: no netlist at '$source'"
  exit 2
}
set in [open $source]
set text [read $in]
close $in
set mapped [regsub -all {(_ASAP7_75t_)(SL|L)\M} $text {\1R} text]
if {![regexp {\mmodule\s+wulfenite_l1d\M} $text]} {
  puts stderr "FAIL: $source holds no module wulfenite_l1d"
  exit 2
}
file mkdir [file dirname $copy]
set out [open $copy w]
puts -nonewline $out $text
close $out
puts "$mapped cells of other thresholds mapped onto RVT models"
