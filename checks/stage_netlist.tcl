foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
write_verilog $::env(CHECK_NETLIST)

# Wires are estimated from the placement here, so figures from a stage before the final one
# are estimates.
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
