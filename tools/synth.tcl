# Synthesis of the aligner

set top $::env(TOP)
set out $::env(SYNTH_DIR)
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count $::env(THREADS)

# Read the slow corner, cells first since they set the units
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {
  RM_IHPSG13_2P_256x16_c2_bm_bist
  RM_IHPSG13_2P_512x16_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
} {
  read_liberty $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Estimate wires from the process
read_lef $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef

# Keep clock gates, latches, delay cells and scan flops out of the mapping
# The layout swaps in scan flops and lockup latches and adds hold delays
# itself. The larger plain flop and the signal-hold cell are barred as in the
# platform.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register of the source under its own name and polarity
# Sign-off pairs the netlist's registers with the RTL's, so constant, equal and
# complementary registers must not be dropped or joined.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_smp_n rst_cfg_n}

# Read the design
read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Leave room for what placement and routing lose
# A late derate 5% above the constraints' met more clocks after layout, for
# about 1% of area.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

# Build the netlist
synthesize -stages $out/stages

# Report at the constraints' own derate
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Report and write
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 -group_path_count 5 > $out/timing.rpt
write_netlist $out/$top.v
