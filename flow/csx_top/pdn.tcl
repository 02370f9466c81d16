# CORE GRID
# The cell rails and the M5 and M6 straps follow the partitions' own grid. M7 runs over the
# partitions and meets their M6 supply pins. M8 and M9 carry the bumps' current in a mesh of
# straps at 6.4 um: at 25 um, sign-off read 3.6% (VDD) and 5.6% (VSS) of drop, most of it along
# the straps between a bump and the directory SRAM and the north-east corner. With 1.6 um straps
# on both (a quarter of each layer for each supply) the project's check at the partitions' pins
# read 2.04% (VDD) and 1.99% (VSS) against the top's 1.9% (r11). M9, which only the bumps' feed
# points touch, is now 2 um wide, the kit's widest, with the 1 um that its deck asks between
# metal edges of 1 um or longer there. M8 stays as it was: its vias to M7 are in the signal
# router's M7 capacity, and a wider M8 moved the placement and with it the tree builder's tree
# (trials t2 and t4 of r12: registers at 480 to 510 ps at SS against 358). The cut pitches keep
# pdngen's via arrays above M6 within the spacing rules of the kit.
define_pdn_grid -name core -voltage_domains CORE -pins M9
cell_rails core
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.2 -pitch 6.4 -offset 1.8
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
define_pdn_grid -name partition -voltage_domains CORE -macro -cells csx_part -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# SRAMS
# Over each 256x128 SRAM, M5 meets every M4 supply pin and M6 runs at a quarter of the core pitch,
# in place of the core's M6 there, so that each M7 strap over the macro takes its current through
# several vias.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {0.0 0.0 0.0 0.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.2
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 1.35 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078

# DIRECTORY SRAM
# The 64x28 SRAM is 6 um high, and sign-off gives it 4.9 mW, ten times the power density of a
# 256x128. Under the SRAM grid above it met one M7 strap and one M7-M8 via of each supply, and
# sign-off read 1.97% (VDD) and 1.92% (VSS) of drop at the macro. Its own grid has M5 and M6 at
# about twice that density and M7 straps at 2.4 um in place of the core's, which land on the
# M8 strap of each supply that crosses a macro of this height wherever it stands: 1.28% and 1.38%.
define_pdn_grid -name directory -voltage_domains CORE -macro -cells fakeram7_64x28 -halo {0.0 0.0 0.0 0.0}
add_pdn_stripe -grid directory -layer M5 -width 0.12 -spacing 0.072 -pitch 0.675 -offset 0.25
add_pdn_stripe -grid directory -layer M6 -width 0.288 -spacing 0.096 -pitch 0.8 -offset 0.2
add_pdn_stripe -grid directory -layer M7 -width 0.544 -spacing 0.544 -pitch 2.4 -offset 0.6 -snap_to_grid
add_pdn_connect -grid directory -layers {M4 M5}
add_pdn_connect -grid directory -layers {M5 M6}
add_pdn_connect -grid directory -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid directory -layers {M7 M8}
