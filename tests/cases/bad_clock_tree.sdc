# Clock tree with a late clk_q branch

# Sample clock and divided clocks
create_clock -name clk_smp -period 8.68 [get_ports clk_smp]
create_generated_clock -name clk_half -source [get_ports clk_smp] -divide_by 2 \
  [get_pins u_clocks.u_half_mux.u_cell/X]
create_generated_clock -name clk_q -source [get_ports clk_smp] -divide_by 4 \
  [get_pins u_clocks.u_q_mux.u_cell/X]

# Register port clock
create_clock -name clk_cfg -period 40.0 [get_ports clk_cfg]
set_clock_groups -asynchronous -group {clk_smp clk_half clk_q} -group clk_cfg

# Select the divided clocks
set_case_analysis 0 [get_ports test_mode]
