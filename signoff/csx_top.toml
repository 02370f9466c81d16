include = "signoff/csx_top.limits.toml"
design = "designs/csx_top.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/csx_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csx_top_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/csx_top_bist.sdc"]

# PORT BUDGETS
# Clocks and resets carry no budget, only the outside driver. Scan data moves only in shift; in
# the other modes scan_out leaves the partitions' lockup latches, which open on the falling edge.
[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.15]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# In shift every port is timed on the 10 ns core clock with 40% of the period outside.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[macro]]
name = "csx_part"
lef = "build/csx_part/csx_part.lef"
gds = "build/csx_part/final.gds"
lib = { slow = "build/csx_part/csx_part_SS.lib", typical = "build/csx_part/csx_part_TT.lib", fast = "build/csx_part/csx_part_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_apb_n"]
reason = "outside resets, each released through a 3-flop synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_tck_n"]
reason = "TRST clears the TAP controller, instruction and test-control registers asynchronously, as IEEE 1149.1 requires; TCK is stopped or slow while it is released"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.busy_q*"]
reason = "APB request of the 4-phase handshake into the core"

[[crossing]]
scheme = "qualified"
from = ["u_apb.addr_q*", "u_apb.write_q*", "u_apb.wdata_q*"]
reason = "APB address, direction and write data, held while the request is high and read behind its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_q*", "u_reset.core_blocked_q*"]
reason = "core acknowledge and core-in-reset flag back to APB"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_q*", "u_regs.error_q*"]
reason = "read data and error, held while the acknowledge is high and read behind its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.testctrl_q*"]
reason = "test_mode and bist_mode from the TAP's test-control register into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_top_bist.done_q*"]
reason = "BIST done to the TAP"

[[crossing]]
scheme = "qualified"
from = ["u_top_bist.fail_q*"]
reason = "BIST fail bits, stable once done is set and read through the synchronized done"

[files]
synth = "build/csx_top/synth.v"
def = "build/csx_top/final.def"
gds = "build/csx_top/final.gds"
