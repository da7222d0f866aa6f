# The write response of a WAY_DISABLE write waits until the mask has been in
# force for two cycles. Mask in force goes through a spare register, cleared in
# reset as the block's other registers are, and the response logic takes the
# mask as settled only when it is in force now and was in the last cycle.

# nets of the released layout: the mask out of force (the compare of the
# applied and requested masks, or the sweep), the AXI reset and the register
# block's leaf of the divided clock
set unforced [pin_net _72465_ Y]
set reset [pin_net _50658_ Y]
set clock [pin_net {regs.write_pending$_SDFFE_PP0P_} CLK]
if {![string match OR5* [cell_master _72465_]] || ![string match INV* [cell_master _50658_]]} {
  refuse "the released netlist is not the one this change was written for"
}
set unforced_loads [net_loads $unforced]

# mask in force, out of reset
create_net eco_mask_in_force_next
connect_pin spare_044_nor2_0 A $unforced
connect_pin spare_044_nor2_0 B $reset
connect_pin spare_044_nor2_0 Y eco_mask_in_force_next

# mask in force in the last cycle
create_net eco_mask_in_force_last_n
connect_pin spare_044_flop_0 D eco_mask_in_force_next
connect_pin spare_044_flop_0 CLK $clock
connect_pin spare_044_flop_0 QN eco_mask_in_force_last_n

# settled mask, whose complement every load of the old net takes
create_net eco_mask_settled
connect_pin spare_044_nor2_1 A $unforced
connect_pin spare_044_nor2_1 B eco_mask_in_force_last_n
connect_pin spare_044_nor2_1 Y eco_mask_settled
create_net eco_mask_unsettled
connect_pin spare_044_inv_0 A eco_mask_settled
connect_pin spare_044_inv_0 Y eco_mask_unsettled
foreach load $unforced_loads {
  connect_pin {*}$load eco_mask_unsettled
}
