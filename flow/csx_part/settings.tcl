# ROUTING LAYERS
# The partition keeps M7 and above for the top, which crosses it on M7 and feeds power from M8 and M9.
# Clock wires keep to M4 to M6, whose resistance per um is a fraction of M2's and M3's.
set_routing_layers -signal M2-M6 -clock M4-M6

# SCAN
set scan_chains 24
set scan_port_offset 0

# CLOCK TREE AND ROUTING
# The tree builder alone builds the partition's tree.
set clock_trunk 0
# The tree's skew bound keeps 10 ps of the partition's 60 ps for routing.
set cts_max_skew 50
# Buffers up to x24 took the tree's latency from 253-267 ps to 223-239 ps.
set cts_options {-buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}}
set route_bottom M2
set route_top M6
set route_adjustments {M2-M6 0.25}
# The input port registers' hold is repaired with 6 ps in hand at the tree: with none, the routed
# repair could add no delay ahead of the enable muxes of rin_data_q, and sign-off read hold at FF
# 2.2 ps short on 49 of them.
set cts_hold_margin 6
# Free sites kept beside each input port register until the tree stage, and the hold slack below
# which the tree stage puts a buffer on the port's data. The input port registers stand about 7 ps
# before the mean arrival at SS, so a buffer there is paid for in setup: a floor of 15 ps put one
# on 412 ports, and sign-off read setup 8.3 ps short on 60 of them.
set port_hold_room 8
set port_hold_floor 10
# The scan_in paths met hold in shift at sign-off without a margin of their own.
set shift_scan_in_hold_margin 0

# REPAIR
set repair_wire_length 0

# ECO
# Sign-off read up to 1.6 ps less hold than the router at the fast corner inside the partition.
# A margin of 12 ps for the whole repair, tried for the input port registers, had its round undone
# for the total slack that it cost elsewhere; those registers have a step of their own (eco.tcl).
set eco_setup_margin 5
set eco_hold_margin 4
# The routed input port registers' floor of hold slack at FF, and the setup slack at SS that one
# SLVT buffer needs once routed: it took 22.5 ps on cin_data[256], where sign-off and the flow
# read setup within 0.4 ps of each other.
set eco_port_hold_floor 10
set eco_port_setup_floor 27
