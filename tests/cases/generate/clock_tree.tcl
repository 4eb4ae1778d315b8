# Clock tree case

# Read the cells, the memory and the netlist
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $::env(NETLIST)
link_design pkda

# Place around the fixed memory
initialize_floorplan -die_area {0 0 960 600} -core_area {10 10 950 590} -site CoreSite
source $platform/make_tracks.tcl
place_inst -name u_macro -location {100 400} -orientation R0 -status FIRM
place_pins -hor_layers Metal3 -ver_layers Metal2
global_placement -skip_io -density 0.3
detailed_placement

# Route
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5
global_route
detailed_route -output_drc /dev/null -verbose 0
write_def $::env(OUT_DEF)

# Extract the wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $::env(OUT_SPEF)
