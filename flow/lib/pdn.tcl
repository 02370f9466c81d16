# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails on M1 carry a copy on M2, so that straps above reach them with short via stacks.
proc cell_rails {grid} {
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -followpins
  add_pdn_connect -grid $grid -layers {M1 M2}
}
