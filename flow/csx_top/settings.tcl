# ROUTING LAYERS
# M8 and M9 carry only the supply from the bumps.
set_routing_layers -signal M2-M7 -clock M2-M7
