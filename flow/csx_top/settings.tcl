# ROUTING LAYERS
# M8 and M9 carry only the supply from the bumps.
set_routing_layers -signal M2-M7 -clock M2-M7

# SCAN
# The top's own chains use scan_in and scan_out 0 to 15; the partitions' chains pass straight through.
set scan_chains 16
set scan_port_offset 0

# CLOCK TREE AND ROUTING
set cts_max_skew 50
set route_bottom M2
set route_top M7
set route_adjustments {M2-M3 0.3 M4-M7 0.15}
