tb/gate/csx_gate_tb.sv
