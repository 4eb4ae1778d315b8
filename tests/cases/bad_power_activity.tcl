set "::so::activity(clk_smp)" {2.304e+08 0.5}
set "::so::activity(clk_cfg)" {5e+07 0.5}
set "::so::activity(test_mode)" {0 0}
set "::so::activity(rst_smp_n)" {0 1}
set "::so::activity(data_in\[0\])" {3e+07 0.5}
set "::so::activity(data_in\[1\])" {2e+07 0.5}
set "::so::activity(u_clocks.u_half_mux.u_cell.X)" {1.152e+08 0.5}
set "::so::activity(u_clocks.u_q_mux.u_cell.X)" {5.76e+07 0.5}
set "::so::activity(u_correlator.u_lag_mac.u_clock_gate.u_cell.CLK)" {1.152e+08 0.5}
set "::so::activity(u_correlator.u_lag_mac.u_clock_gate.u_cell.GCLK)" {1.3824e+07 0.06}
set "::so::activity(clockgate\$u_analyzer.fit.CLK)" {2.304e+08 0.5}
set "::so::activity(clockgate\$u_analyzer.fit.GCLK)" {1.152e+07 0.025}
foreach {name rate} [array get ::so::activity] {
    puts "$name $rate"
}
