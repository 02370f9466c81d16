# Trial: M4 to M7 keep back 10% of their tracks in place of 15%.
set_global_routing_layer_adjustment M2-M3 0.3
set_global_routing_layer_adjustment M4-M7 0.10
