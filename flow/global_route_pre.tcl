# LAYER ADJUSTMENTS
# Over the SRAMs only M5 to M7 carry signals, and the two 512-bit read buses
# and the R data cross there. The platform's 0.25 stays on the pin layers and
# falls to 0.10 on M6 and M7, which hold few pins and route cleanly in detail.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
