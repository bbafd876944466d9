# MACROS
# The kit ships no model of fakeram7_128x64 and an OR-ing write in the others,
# so all three run on the project's own models.
[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/gb_macro_fault_pkg.sv", "sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/gb_macro_fault_pkg.sv", "sim/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/gb_macro_fault_pkg.sv", "sim/macros/fakeram7_256x32.sv"]

# POWER
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# PORTS
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Outside shift the scan ports carry no data. The SDC times each on the clock of
# the flop at its end of the chain, the core-domain ones with the east edge's
# budget and scan_in[0] (tck) with the 8 ns of tms and tdi, above this bar.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]           # 40% of the shift period
output_ns = [0.0, 2.0]

[[timing.port]]
name = "mt_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "lt_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "sys_*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["shift"]
input_ns = [0.0, 2.0]           # 40% of the shift period, as 8 ns is of tck
output_ns = [0.0, 2.0]

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fabric_n", "trst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers so that the tester drives the resets directly, and it holds them steady around every shift and capture pulse"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n", "trst_n"]
to = ["u_rst_core.*", "u_rst_fabric.*", "u_rst_tap.*"]
reason = "reset synchronizers: assertion at once, release on two edges of the receiving clock"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.tap_state", "u_tap.instruction", "u_tap.mbist_req"]
reason = "IEEE 1149.1 test reset of the TAP controller, instruction and request flop, asynchronous because TCK may be stopped. tms is held high while trst_n rises, and the controller stays in Test-Logic-Reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.bus_req", "u_regs.bus_ack", "u_regs.core_alive", "u_tap.mbist_req"]
reason = "four-phase request and acknowledge of the AHB link, the core's reset state for the bridge, and the TAP's macro-BIST request"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.ack", "u_mbist.running", "u_mbist.valid"]
gated_by = ["u_tap.tap_state"]
reason = "macro-BIST acknowledge and status into the TAP, whose synchronizers are cleared in Test-Logic-Reset"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.bus_write", "u_ahb.bus_addr", "u_ahb.bus_wdata"]
reason = "AHB transfer held by the bridge while its request is high, taken by the register bank on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bus_rdata", "u_regs.bus_error", "u_regs.bus_abort"]
reason = "answer held by the register bank while its acknowledge is high, taken by the bridge on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_tap.mbist_select", "u_tap.mbist_set"]
reason = "macro selection and March set held by the TAP while its request is high, taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.outcome", "u_mbist.done", "u_mbist.fail", "u_mbist.fail_addr"]
reason = "outcome held while the acknowledge is high and results held while valid is high, taken by the TAP only on the synchronized acknowledge or valid"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement, so the netlist is compared with scan_en low"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite: htrans[1] alone tells an active transfer (NONSEQ, SEQ) from IDLE and BUSY, and this word-only slave answers SEQ as it answers NONSEQ"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to another, clocked by the launching domain to give the next flop half a cycle of hold"
