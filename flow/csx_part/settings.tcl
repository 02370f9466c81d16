# ROUTING LAYERS
# The partition keeps M7 and above for the top, which crosses it on M7 and feeds power from M8 and M9.
set_routing_layers -signal M2-M6 -clock M2-M6
