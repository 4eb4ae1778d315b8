# Power and drop at the 144 MHz grade
# The release configuration judges power in func at 115.2 MHz. This one runs
# the workload at 6.944 ns and analyses it in func_144, for the grade's
# analysed figure beside the derived one. Run it with --only power,ir and an
# --out of its own. The macro_mw keys are the release configuration's, counted
# at 115.2 MHz, since an including file cannot set them again: at 144 MHz the
# same accesses per clk_q cycle add a quarter more.
include = "signoff/pkda.toml"
name = "pkda-power-144"

[power]
mode = "func_144"
workload = "+test=workload +period_ns=6.944"
