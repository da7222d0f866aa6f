# The drill's register moved next to the response registers, and an inverter
# added where a spare one would serve. Neither fits in the metal layers, so the
# stage must refuse the change and write no layout.

set flop [find_instance spare_044_flop_0]
lassign [$flop getLocation] x y
$flop setPlacementStatus PLACED
$flop setLocation [expr {$x - 4320}] $y

set master [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
set inverter [odb::dbInst_create [ord::get_db_block] $master eco_mask_unsettled_inverter]
$inverter setLocation $x [expr {$y - 2700}]
$inverter setPlacementStatus PLACED
create_net eco_mask_unsettled
connect_pin eco_mask_unsettled_inverter A [pin_net _72465_ Y]
connect_pin eco_mask_unsettled_inverter Y eco_mask_unsettled
