include = "signoff/csx_part.limits.toml"
design = "designs/csx_part.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/csx_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csx_part_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/csx_part_bist.sdc"]

# PORT BUDGETS
# Every partition port is registered next to its pin, so the top's wire gets 560 ps in and 540 ps
# out. scan_out leaves a lockup latch that opens on the falling edge, so it keeps only 150 ps
# outside the shift mode.
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.02, 0.56]
output_ns = [-0.02, 0.15]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "cin_*"
modes = ["func", "bist"]
output_ns = [-0.02, 0.54]

[[timing.port]]
name = "cout_*"
modes = ["func", "bist"]
output_ns = [-0.02, 0.54]

[[timing.port]]
name = "rin_*"
modes = ["func", "bist"]
output_ns = [-0.02, 0.54]

[[timing.port]]
name = "rd_*"
modes = ["func", "bist"]
output_ns = [-0.02, 0.54]

[[timing.port]]
name = "wr_urgent"
modes = ["func", "bist"]
output_ns = [-0.02, 0.54]

[[timing.port]]
name = "bist_*"
modes = ["func", "bist"]
output_ns = [-0.02, 0.54]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 4.0]
output_ns = [-0.02, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_fault_pkg.sv", "tb/models/fakeram_256x128.v"]

# POWER
# The sustained part of the workload run, between the completions that the run prints, leaving out
# the reset, the pipeline fill and the drain.
[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"

[[allow]]
what = "latch"
names = ["u_scan_lockup*"]
reason = "lockup latch at the end of each scan chain, transparent while the clock is low"

[[allow]]
what = "unread_input"
names = [
  "cin_data[72]", "cin_data[73]", "cin_data[74]", "cin_data[75]", "cin_data[76]", "cin_data[77]",
  "cin_data[78]", "cin_data[79]", "cin_data[80]", "cin_data[81]", "cin_data[82]", "cin_data[83]",
  "cin_data[84]", "cin_data[85]", "cin_data[86]", "cin_data[87]", "cin_data[88]", "cin_data[89]",
  "cin_data[90]", "cin_data[91]", "cin_data[92]", "cin_data[93]", "cin_data[94]", "cin_data[95]",
  "cin_data[168]", "cin_data[169]", "cin_data[170]", "cin_data[171]", "cin_data[172]",
  "cin_data[173]", "cin_data[174]", "cin_data[175]", "cin_data[176]", "cin_data[177]",
  "cin_data[178]", "cin_data[179]", "cin_data[180]", "cin_data[181]", "cin_data[182]",
  "cin_data[183]", "cin_data[184]", "cin_data[185]", "cin_data[186]", "cin_data[187]",
  "cin_data[188]", "cin_data[189]", "cin_data[190]", "cin_data[191]", "cin_data[264]",
  "cin_data[265]", "cin_data[266]", "cin_data[267]", "cin_data[268]", "cin_data[269]",
  "cin_data[270]", "cin_data[271]", "cin_data[272]", "cin_data[273]", "cin_data[274]",
  "cin_data[275]", "cin_data[276]", "cin_data[277]", "cin_data[278]", "cin_data[279]",
  "cin_data[280]", "cin_data[281]", "cin_data[282]", "cin_data[283]", "cin_data[284]",
  "cin_data[285]", "cin_data[286]", "cin_data[287]", "cin_data[360]", "cin_data[361]",
  "cin_data[362]", "cin_data[363]", "cin_data[364]", "cin_data[365]", "cin_data[366]",
  "cin_data[367]", "cin_data[368]", "cin_data[369]", "cin_data[370]", "cin_data[371]",
  "cin_data[372]", "cin_data[373]", "cin_data[374]", "cin_data[375]", "cin_data[376]",
  "cin_data[377]", "cin_data[378]", "cin_data[379]", "cin_data[380]", "cin_data[381]",
  "cin_data[382]", "cin_data[383]"
]
reason = "column 3 of V (elements e = 3, 7, 11 and 15, 24 bits each): compression takes the 12 angles from columns 0 to 2, since column 3 of a matrix with orthonormal columns is set by them up to its phase (plan, Algorithm, Compression), so synthesis removes its input registers"

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "csx_engine"
text = ["if (!input_angle(p)) begin", "if (p - 32 inside {3, 4, 5, 8, 9, 11}) begin", "return (input_value(p) < 0 && input_angle(p))"]
reason = "load_const_mask and load_const_value take only the generate index of a context register, so each instance takes one arm fixed at elaboration. With the register map of the L = 3 schedule every register that keeps admission constants either takes a matrix element at admission or holds no angle, so the arms after the first two returns are never called"

[files]
synth = "build/csx_part/synth.v"
def = "build/csx_part/final.def"
gds = "build/csx_part/final.gds"
