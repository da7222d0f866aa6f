# the tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the flops around them, so their clock pins leave the net until
# the register tree is built
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  lappend ::macro_clock_pins [list [$inst getName] [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
utl::info FLW 961 "took [llength $::macro_clock_pins] macro clock pins off the clock nets"
