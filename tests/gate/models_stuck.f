tb/gate/fakeram_256x128_stuck.sv
tb/models/fakeram7_64x28.v
