# CORE GRID
# M1 rails fed by M5 and M6 straps; the supply pins are the M6 straps, which the top joins from M7.
# M5 runs at half the M6 pitch: at 5.4 um the drop along the cell rails between straps took the
# partition to 0.54% of its 0.5% share.
define_pdn_grid -name core -voltage_domains CORE -pins M6
cell_rails core
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAM row draws most of the partition's current, so M5 runs at a quarter of the core pitch
# across it and meets every M4 supply pin of the macros.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {0.0 0.0 0.0 0.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.2
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
