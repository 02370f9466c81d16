# ROUTING LAYERS
# M8 and M9 carry only the supply from the bumps.
# Clock wires keep to M4 to M7, whose resistance per um is a fraction of M2's and M3's.
set_routing_layers -signal M2-M7 -clock M4-M7

# SCAN
# The top's own chains use scan_in and scan_out 0 to 15; the partitions' chains pass straight through.
set scan_chains 16
set scan_port_offset 0

# CLOCK TREE AND ROUTING
# The trunk of flow/lib/trunk.tcl (x16 buffers from clk_core to 16 register clusters and, on
# branches of their own, to the partitions' clock pins, with the tree builder for the clusters'
# leaf trees only) is off: in its first trial the clusters of the ring-shaped top spread up to
# 300 um, their leaf trees took up to 340 ps, and matching the branches put the registers at
# 900 ps, where the tree builder alone reaches about 480.
set clock_trunk 0
set trunk_clock clk_core
set trunk_groups 16
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_delay_buffer BUFx4_ASAP7_75t_SL
set trunk_step 20.0
set trunk_span 80.0
set trunk_block_clock build/csx_part/csx_part_SS.clock
set cts_max_skew 50
# The tree's root stands above the clock port, in the south strip's top row under the partition
# row. Left to the tree builder, the root's place followed the placement: where r12's tree had its
# root there (11 levels, registers at 357 ps at SS), the placement on the grid of r14 got a root
# 210 um east of the port and a trunk that ran back west (18 levels, registers at 540 ps), and
# sign-off's 5% derate on that insertion took the pc_req_index ports' hold at FF to -6.4 ps. With
# the root placed here the same placement gets a tree of 12 levels (registers at 371 ps).
set cts_root_clock clk_core
set cts_root_location {310.6 36.45}
# The tree takes buffers up to x24: with x12 at most, it reached the partitions' clock pins at
# 525 ps and the top's flops at 733 ps, where x24 gave 365 and 540 ps.
set cts_options {-buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}}
set route_bottom M2
set route_top M7
set route_adjustments {M2-M3 0.3 M4-M7 0.15}
# No hold margin at the tree: a margin there left hold buffers on port paths that setup could not
# pay for once routed.
set cts_hold_margin 0
# No sites are kept free beside the input port registers, and their data gets no buffer of its own.
set port_hold_room 0
set port_hold_floor 0
# Sign-off read hold in shift at FF 4.1 ps short from scan_in[3] to its first flop after routing,
# where no repair sees that path; with a margin of 10 ps, 0.4 ps short from scan_in[1] (trial t1
# of r12), so the flow and sign-off read these paths more than 10 ps apart.
set shift_scan_in_hold_margin 15
# The leaves that take an SRAM's clock pin get the next larger buffer (flow/lib/cts.tcl).
set sram_leaf_upsize 1

# REPAIR
# The top's rows are mostly empty, so each repair may spend more cell area on a gain in slack: at
# the default price the routed repair stopped 54 ps short with 660% of the cells' area still free.
flow_repair_price 20
set repair_wire_length 0

# ECO
# Sign-off read setup up to 5.8 ps short at the pc_req_index, rx_tdata and tx_tready port paths
# where the routed repair, with 5 ps in hand, had left them met; with 10 ps, 5.5 ps short on 14,
# and with 20 ps, 3.3 ps short on 2 of tx_tready's. Sign-off read hold 2.3 ps below the router's
# at the top's pc_req_valid register, so the ECO keeps 4 ps in hand.
set eco_setup_margin 20
set eco_hold_margin 4
# The routed input port registers' floor of hold slack at FF: sign-off read hold up to 16.2 ps
# below the flow at the rx_ port registers (-3.5 ps against +12.7, 37 endpoints, in a trial with
# the tree's slew aim), whose clock comes late through the tree's long nets; at the APB port
# registers, on a short tree, the two agreed within 1.2 ps.
set eco_port_hold_floor 20
set eco_port_setup_floor 17
# The routed input ports' floors of setup at SS and hold at FF for the SLVT swaps (flow/lib/eco.tcl).
# At the pc_req_index and rx_tdata registers sign-off read setup about 13 ps below the flow and
# hold about 4 ps above it, and on tx_tready's paths to the transmit registers up to 20 ps below.
set eco_port_swap_clock clk_core
set eco_port_swap_floors {30 4}
# Sign-off read 60.8 ps of clock slew at TT on one BUFx8 leaf of 40 packer registers (81 ps at SS)
# in r10, against 60, so the tree aims at 72 ps at SS (about 54 at TT). With it the top's registers
# stand at about 300 ps, 60 ps ahead of the partitions' (372) in flat timing. Without it (the
# tree of r10, and a limit of 80 ps at the register pins alone) the pc_ port registers stood up to
# 57 ps before the mean, and sign-off missed setup at SS by 2.8 ps on pc_req_index.
set cts_clock_slew 72
# The test_mode synchronizer's output, held at 1 by case analysis in the functional mode: its
# static tree's slews are repaired at global route with the case taken off.
set static_case_pins {u_sync_test_mode.stage2_q*/QN 1}
# The directory SRAM's read paths missed setup by 22.4 ps with its clock on a register leaf (r10
# trial), so it hangs two tree levels above that leaf, about 60 ps early at SS, inside the 120 ps
# that the hierarchy's skew allows (the registers alone span about 40 ps).
set sram_clock_lead {u_directory.u_dir_sram.u_macro 2}
# The partitions' registers stood 31 ps after the top's own at SS once routed (r11, flat timing:
# 352 against 321.0 ps), which flat timing's port budgets, counted from the mean of all sinks,
# could not pay for on the pc_ inputs. The register branches of the top's tree are delayed onto
# the partitions' registers (flow/lib/block_clock.tcl). Routing put the top's registers 9 ps
# further ahead than the tree stage had estimated (gap 22.2 ps at the tree, 31.3 ps routed, both
# by the flow's timer), so the tree stage aims that much after the blocks.
set block_clock_port clk_core
set block_clock_view build/csx_part/csx_part_SS.clock
set block_clock_cell BUFx4_ASAP7_75t_SL
set block_clock_routing_shift -9
