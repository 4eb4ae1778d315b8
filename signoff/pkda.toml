include = "signoff/pkda.limits.toml"
design = "design.json"

# Layout to judge: final, or place for the placed design in CI
[vars]
layout = "final"

[files]
synth = "build/pkda/synth/pkda.v"
def = "build/pkda/$layout.def"
gds = "build/pkda/$layout.gds"

# SRAMs of the kit
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port budgets at the shift clock
# The specification gives none, so the chains and the functional outputs,
# whose registers shift with the chains, take 20 ns of the 50 ns period.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "dac_*"
modes = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
output_ns = [0.0, 20.0]

# Asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_cfg_n"]
modes = ["func"]
reason = "each reset is asserted at once and released through a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "static"
from = ["rst_smp_n", "rst_cfg_n"]
modes = ["shift"]
reason = "the tester holds both resets inactive while the chains shift"

# Register port crossing between clk_cfg and clk_q
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_level", "u_bridge.acknowledge_level", "u_clocks.u_q_reset_sync.second_stage"]
reason = "request and acknowledge levels of the four-phase handshake, and the processing reset seen by the port"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_write", "u_bridge.hold_addr", "u_bridge.hold_wdata", "u_bridge.hold_rdata"]
reason = "held while the request or the acknowledge that follows them stands"

# Scan outputs in functional mode
# Each chain ends on whatever flop placement puts last, on any clock, and the
# tester reads the chains only in shift mode, where one clock drives them all.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan outputs carry chain data that the tester reads only in shift mode"

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops and stitches the chains after placement"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each holds the last bit of a chain segment for half a cycle where the chain passes to another clock tree"
