# 144 MHz trial of the layout, timing only
# Release 3.1's configuration with the 144 MHz grade as a third mode, for
# timing a layout at both grades while the grade is not yet signed off. Run it
# with --only timing and an --out of its own. A layout of another build folder
# is named relative to build/pkda, as -D layout=../grade_144/final.
include = "signoff/pkda.toml"
name = "pkda-grade-144"

[[mode]]
name = "func_144"
sdc = ["constraints/func.sdc"]
vars = { SMP_PERIOD = "6.944" }

# functional clocks at 144 MHz, setup uncertainty 3% of each period
[[timing.clock]]
name = "clk_smp"
modes = ["func_144"]
period_ns = 6.944
uncertainty_ns = [0.05, 0.209]

[[timing.clock]]
name = "clk_half"
modes = ["func_144"]
period_ns = 13.888
uncertainty_ns = [0.05, 0.417]

[[timing.clock]]
name = "clk_q"
modes = ["func_144"]
period_ns = 27.776
uncertainty_ns = [0.05, 0.834]

[[timing.clock]]
name = "clk_cfg"
modes = ["func_144"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# port budgets in nanoseconds, as at 115.2 MHz
[[timing.port]]
name = "adc_*"
modes = ["func_144"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "dac_*"
modes = ["func_144"]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "cfg_*"
modes = ["func_144"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# crossings of the resets and scan outputs, as in func
[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_cfg_n"]
modes = ["func_144"]
reason = "each reset is asserted at once and released through a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func_144"]
reason = "scan outputs carry chain data that the tester reads only in shift mode"
