# Utilization case

# Read the cells and the netlist
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $::env(NETLIST)
link_design pkda

# Place on an outline far too large for the chain
initialize_floorplan -die_area {0 0 160 100} -core_area {10 10 150 90} -site CoreSite
source $platform/make_tracks.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2
global_placement -skip_io -density 0.6
detailed_placement
write_def $::env(OUT_DEF)
