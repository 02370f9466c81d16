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

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "csx_engine"
text = ["if (!input_angle(p)) begin", "if (p - 32 inside {3, 4, 5, 8, 9, 11}) begin", "return (input_value(p) < 0 && input_angle(p))"]
reason = "load_const_mask and load_const_value take only the generate index of a context register, so each instance takes one arm fixed at elaboration. With the register map of the L = 3 schedule every register that keeps admission constants either takes a matrix element at admission or holds no angle, so the arms after the first two returns are never called"

[files]
synth = "build/csx_part/synth.v"
def = "build/csx_part/final.def"
gds = "build/csx_part/final.gds"
