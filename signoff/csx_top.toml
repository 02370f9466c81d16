include = ["signoff/csx_top.limits.toml", "signoff/csx_top.bumps.toml"]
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
model = ["tb/models/fakeram_fault_pkg.sv", "tb/models/fakeram_256x128.v"]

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

[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]"]
reason = "the APB slave takes an access on PSEL in its setup phase and asserts PREADY only after the core's acknowledge has come through its synchronizer, always in the access phase, so PENABLE adds nothing; bits 12-15 and 28-30 are reserved in every register of the map and are ignored on a write"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches added with the scan chains: one at each chain end and one wherever a chain passes between the core tree and the APB clock mux's tree"

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "csx_engine"
text = ["if (!input_angle(p)) begin", "if (p - 32 inside {3, 4, 5, 8, 9, 11}) begin", "return (input_value(p) < 0 && input_angle(p))"]
reason = "load_const_mask and load_const_value take only the generate index of a context register, so each instance takes one arm fixed at elaboration. With the register map of the L = 3 schedule every register that keeps admission constants either takes a matrix element at admission or holds no angle, so the arms after the first two returns are never called"

[[coverage.exclude]]
module = "csx_regs"
text = ["default: begin"]
reason = "state_q is loaded only with the five named states, so its three other codes never occur"

[[coverage.exclude]]
module = "csx_regs"
text = ["if (decode) begin", "if (carry_bit_q) begin"]
reason = "a counter carries into its upper half after 65,536 events, too many for the sign-off runs. The testbench's carry run, left out of the sign-off list, steps RX_DROP_LEN across the carry. A read that waits for a carry must be decoded in that one cycle, which no run aims at"

[[coverage.exclude]]
module = "csx_parser"
text = ["if (frame_good)"]
reason = "the parse queue pops in the first idle cycle of the entry check with a checked frame waiting. Then either the frame ahead left the check a cycle before, keeping its buffer past the pop or freeing it a cycle before, or the waiting frame was checked a cycle before, and a good frame has at least three beats, so no other frame finishes its check in the cycle of a pop"

[[coverage.exclude]]
module = "csx_store"
text = ["!head[b][j] && slot_older[j][i]) begin", "if (j != i && member[j] && older[j][i]) begin"]
reason = "three waiting writes of one bank need longer read runs on that bank than the top's read port allows, which frees an SRAM cycle at most P cycles after a write turns urgent while rebuilt words come at most one every P cycles. The second line is in a function that only assertions call. The partition bench reaches both"

[files]
synth = "build/csx_top/synth.v"
def = "build/csx_top/final.def"
gds = "build/csx_top/final.gds"
