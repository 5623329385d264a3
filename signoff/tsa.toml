# Sunyani-TSA sign-off configuration

include = "signoff/tsa.limits.toml"
design = "design.json"
patience = 4

# The flow's results; a trial in another work folder is judged with -D results=...
[vars]
results = "build/flow/results/ihp-sg13g2/tsa/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The project's own SRAM model, which the bench can plant faults in for the BIST
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = "tb/tsa_sram_models.sv"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = "tb/tsa_sram_models.sv"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tsa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsa_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tsa_mbist.sdc"]

# Budgets in modes where the specification gives none
# A scan shift runs on the same pins, so tck keeps its figures there for the TAP registers.
[[timing.clock]]
name = "tck"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.225]

# The stream and TAP ports are idle in a shift and keep their functional budgets.
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["tms", "tdi", "tdo", "tdo_en"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# The tester drives scan_en in a shift with the scan inputs' budget.
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 20.0]

# The scan ports get half the clk period outside a shift, as they do in it.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.759]
output_ns = [0.0, 3.759]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into eight chains after global placement"

# Crossings
# test_mode bypasses the reset synchronizers, so in a scan test the resets come straight from the
# pins. The tester holds rst_n high and trst_n low with tck stopped through every shift and capture,
# which keeps the TAP, whose registers are off the chains, in reset.
[[crossing]]
scheme = "other"
from = ["rst_n", "trst_n"]
modes = ["shift"]
reason = "scan test with the reset synchronizers bypassed by test_mode; the tester holds rst_n high, and trst_n low with tck stopped, through shift and capture"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "outside pin, released through a two-flop reset synchronizer in clk and another in tck for the TAP's copy of done"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
reason = "outside pin, released through the two-flop synchronizer in tck"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.*"]
to = ["u_mbist.u_request_sync.*"]
reason = "BIST request, a level held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.*"]
to = ["u_tap.u_acknowledge_sync.*", "u_tap.u_done_sync.*"]
reason = "BIST acknowledge and done, levels held across the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["capture_bank*.fail", "chip_seq_bank*.fail", "coef_mem.fail", "u_mbist.aborted", "u_mbist.pass"]
to = ["u_tap.dr_shift"]
reason = "BIST results, held through rst_n and changed only while done is low; the TAP status word takes them only behind the done synchronizer, which rst_n clears at once"

[[crossing]]
scheme = "qualified"
from = ["u_tap.start_register"]
to = ["u_mbist.inject_held"]
reason = "fault injection select, held in the TAP while the request is high; BIST takes it only behind the request synchronizer"

# Decks
# The kit's extra rules took over an hour and a half on this die in run 24, and a release of a block
# over 10,000 cells leaves them out, so whole runs do the same.
[decks]
extra_rules = false

# Power
[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# Hand-off views, rebuilt by make handoff from the routed database and the sign-off's extraction
[[rebuilt]]
committed = "views/tsa.lef"
built = "build/handoff/tsa.lef"

[[rebuilt]]
committed = "views/tsa_*.lib"
built = "build/handoff/tsa_*.lib"

[[rebuilt]]
committed = "views/tsa_integration.sdc"
built = "build/handoff/tsa_integration.sdc"
