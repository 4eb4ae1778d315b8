# Routing

set ::clock_tree_built 1
source [file dirname [info script]]/design.tcl
open_stage 6_cts {slow fast}

# Route signals on Metal2 to Metal5 only
# Metal1 carries the rails and the cells' own pins.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Repair hold at both corners
# The clock tree step repaired setup and slow-corner hold alone. Here each
# mode has a scene for each corner, and the divided clocks keep each corner's
# own latency in its scene, as in a session with that corner alone. Sign-off
# times the extracted wires, and the margin covers what the estimates miss.
time_modes {slow fast}
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Leave room for pin access
# Lower capacity on Metal2 and Metal3 keeps detailed routing short.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Route globally
global_route -congestion_report_file $build_dir/7_congestion.rpt

# Repair slew and load on the global routes
# Some nets that timing repair rebuilt run round the SRAMs, which only the
# global routes show.
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/7_congestion_repaired.rpt

# Repair hold again on the global routes
# Routed wires came out shorter than the placement estimates at the SRAM
# inputs, and took most of the margin there.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/7_congestion_repaired.rpt

# Repair antennas with diodes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30

# Time on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Fill the rows without decap cells
# Decap cells break the kit's Metal1 spacing rule beside some cells.
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement

# Route in detail
detailed_route -output_drc $build_dir/7_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
check_antennas

save_stage 7_route
