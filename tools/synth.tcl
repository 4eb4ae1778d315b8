# Synthesis of the aligner

set top $::env(TOP)
set out $::env(SYNTH_DIR)
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count $::env(THREADS)

# Read the slow corner, cells first since they set the units
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_512x16_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
} {
  read_liberty $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Estimate wires from the process
read_lef $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef

# Keep latches, delay cells, scan flops and the plain clock gate out of the mapping
# The layout swaps in scan flops and lockup latches and adds hold delays
# itself. The larger plain flop and the signal-hold cell are barred as in the
# platform. Clock gates come only as the gate with a test enable, as in the RTL.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl*}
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

# Find the registers behind the RTL's clock gates
# The divided clocks pass kit multiplexers, which synthesis takes for gates, so
# -not_behind_gates would leave every register of clk_half, clk_q and clk_cfg
# ungated. Each gate's output names its registers instead.
set behind_gates {}
set gate_outputs [get_pins -quiet */GCLK]
foreach gate_output $gate_outputs {
  foreach load [get_pins -of_objects [get_nets -of_objects $gate_output] -filter "direction == input"] {
    regsub {(\[[0-9]+\])*\$.*$} [get_full_name [$load instance]] {} register
    dict set behind_gates $register 1
  }
}
puts "synth: [llength $gate_outputs] clock gates in the RTL, [dict size $behind_gates] registers behind them"

# Gate the remaining enable groups of sixteen bits or more
# A gate's clock pin draws about 7 fJ on each edge at the typical corner, and
# a held flop about 10 fJ, so a group of sixteen repays its gate once it idles
# a tenth of the time. clk_smp and clk_cfg registers stay ungated, since their
# sinks must land within 0.1 ns of 2.7 ns, and so do the real-time path, the
# clock generation and the port bridge's crossing.
# gatesyn 0.19.0 gates no enable whose registers, or the registers that
# compute it, are cleared through the reset synchronizers' test-mode bypass
# (SEQ-011, "no enable can be taken"), which covers every enable of the
# block, so this step adds no gate to the present RTL.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 16 \
  -except [list u_realtime.* u_correlator.u_snapshot.* u_clocks.* u_bridge.* {*}[dict keys $behind_gates]]

# Build the netlist and keep the hints for the equivalence proof
synthesize -stages $out/stages
write_hints $out/stages

# Report at the constraints' own derate
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Report and write
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 -group_path_count 5 > $out/timing.rpt
write_netlist $out/$top.v
