# FLUSH bit 0 reads busy from the accepted write until the flush ends: the
# read multiplexer takes flush busy, or the command still raised in the
# register block, or the command kept by the flush walk. The gates sit beside
# the multiplexer, and a buffer beside the flush walk's register drives the
# long wire west to them.

# nets of the released layout: flush busy at the multiplexer, the command in
# the register block and the complement of the command kept by the walk
set busy [pin_net _53621_ B2]
set request [pin_net _77258_ Y]
set queued_n [pin_net {flush.flush_pending$_DFFE_PP_} QN]
if {![string match AO331* [cell_master _53621_]] || ![string match INV* [cell_master _77258_]]
    || [net_driver $busy] ne "rebuffer8232"
    || [pin_net _77258_ A] ne [pin_net {regs.flush_request$_SDFFE_PP0P_} QN]} {
  refuse "the released netlist is not the one this change was written for"
}

# neither busy nor requested
create_net eco_flush_quiet
connect_pin spare_023_nor2_0 A $busy
connect_pin spare_023_nor2_0 B $request
connect_pin spare_023_nor2_0 Y eco_flush_quiet

# no command kept by the walk, carried to the register block
create_net eco_flush_unqueued
connect_pin spare_026_buf4_0 A $queued_n
connect_pin spare_026_buf4_0 Y eco_flush_unqueued

# status bit, in place of flush busy at the multiplexer
create_net eco_flush_status
connect_pin spare_023_nand2_0 A eco_flush_quiet
connect_pin spare_023_nand2_0 B eco_flush_unqueued
connect_pin spare_023_nand2_0 Y eco_flush_status
connect_pin _53621_ B2 eco_flush_status
