tb/models/fakeram_fault_pkg.sv
tb/models/fakeram_256x128.v
tb/models/fakeram7_64x28.v
