# Final views

set ::clock_tree_built 1
source [file dirname [info script]]/design.tcl
read_db $build_dir/7_eco.odb
read_timing_views {slow fast}

# Save the layout before extraction, which drops the router's patches
save_stage 8_finish
write_verilog $build_dir/8_finish.v

# Extract and write the parasitics of each corner
extract_corners 8_finish {slow fast}

# Report functional timing on the extracted wires of each corner
# The constraints come after the parasitics, since the port budgets count from
# the register clock pin nearest the mean arrival as they are read.
read_sdc $func_sdc
foreach corner {slow fast} {
  puts [format "finish: %s corner, setup %.3f ns, hold %.3f ns" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
report_tns
report_clock_latency
