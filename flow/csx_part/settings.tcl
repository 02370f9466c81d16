# ROUTING LAYERS
# The partition keeps M7 and above for the top, which crosses it on M7 and feeds power from M8 and M9.
# Clock wires keep to M4 to M6, whose resistance per um is a fraction of M2's and M3's.
set_routing_layers -signal M2-M6 -clock M4-M6

# SCAN
set scan_chains 24
set scan_port_offset 0

# CLOCK TREE AND ROUTING
# The tree's skew bound keeps 10 ps of the partition's 60 ps for routing.
set cts_max_skew 50
# Buffers up to x24 took the tree's latency from 253-267 ps to 223-239 ps.
set cts_options {-buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}}
set route_bottom M2
set route_top M6
set route_adjustments {M2-M6 0.25}

# REPAIR
set repair_wire_length 0

# ECO
# Sign-off read up to 1.6 ps less hold than the router at the fast corner.
set eco_hold_margin 4
