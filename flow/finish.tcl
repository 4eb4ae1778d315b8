# Final views

set ::clock_tree_built 1
source [file dirname [info script]]/design.tcl
open_stage 7_route {slow fast}

# Save the layout before extraction, which drops the router's patches
save_stage 8_finish
write_verilog $build_dir/8_finish.v

# Extract and write the parasitics
# The kit's extraction rules hold one set of wire values for all corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_finish.spef
read_spef $build_dir/8_finish.spef

# Report timing on the extracted wires
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_latency
