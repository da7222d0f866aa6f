# The two central data channels carry every read and write bit of their
# ways, and with the platform's 25% reserve on each layer their mouths stay
# over capacity on the vertical layers. Detailed routing cleared the same
# placement at that reserve, so the vertical layers and the upper pair keep
# 10% and M2, which takes most pin access, 20%.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3-M7 0.10
