# Trial: M2 and M3 keep back 20% and M4 to M7 10%, in place of 30% and 15%.
set_global_routing_layer_adjustment M2-M3 0.2
set_global_routing_layer_adjustment M4-M7 0.10
