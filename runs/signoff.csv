name,figure,value
pkda,bench_adc_to_dac_cycles,13
pkda,bench_dac_format_cycles,1
pkda,bench_fall_slew_edges,4079
pkda,bench_lag_macs,8
pkda,bench_snapshot_cycles,8192
pkda,bench_update_cycles,33000
pkda,cell_area_um2,630292
pkda,core_area_um2,1.75071e+06
pkda,die_area_um2,1.79234e+06
pkda,excepted_endpoints,903
pkda,exceptions,17
pkda,hold_slack_ns,0.048021
pkda,max_delays_ns,86.872
pkda,period_ns,8.68
pkda,power_mw,22.2115
pkda,setup_slack_ns,0.412608
pkda,snapshot_mac_work,65536
pkda,synth_cells,33694
pkda,timed_endpoints,32435
pkda,wire_length_um,2.01678e+06
pkda_dac_format,bench_adc_to_dac_cycles,13
pkda_dac_format,bench_dac_format_cycles,1
pkda_dac_format,bench_lag_macs,8
pkda_dac_format,bench_snapshot_cycles,8192
pkda_dac_format,bench_update_cycles,33000
pkda_dac_format,cell_area_um2,628539
pkda_dac_format,core_area_um2,1.70066e+06
pkda_dac_format,die_area_um2,1.74169e+06
pkda_dac_format,excepted_endpoints,493
pkda_dac_format,exceptions,17
pkda_dac_format,hold_slack_ns,0.042128
pkda_dac_format,max_delays_ns,66.04
pkda_dac_format,period_ns,8.68
pkda_dac_format,power_mw,22.5683
pkda_dac_format,setup_slack_ns,1.39098
pkda_dac_format,snapshot_mac_work,65536
pkda_dac_format,synth_cells,33195
pkda_dac_format,timed_endpoints,20358
pkda_dac_format,wire_length_um,2.00726e+06
pkda_step_limit,bench_adc_to_dac_cycles,13
pkda_step_limit,bench_lag_macs,8
pkda_step_limit,bench_snapshot_cycles,8192
pkda_step_limit,bench_update_cycles,33000
pkda_step_limit,cell_area_um2,620953
pkda_step_limit,core_area_um2,1.70066e+06
pkda_step_limit,die_area_um2,1.74169e+06
pkda_step_limit,excepted_endpoints,491
pkda_step_limit,exceptions,17
pkda_step_limit,hold_slack_ns,0.053489
pkda_step_limit,max_delays_ns,66.04
pkda_step_limit,period_ns,8.68
pkda_step_limit,power_mw,22.7431
pkda_step_limit,setup_slack_ns,1.79602
pkda_step_limit,snapshot_mac_work,65536
pkda_step_limit,synth_cells,33262
pkda_step_limit,timed_endpoints,20292
pkda_step_limit,wire_length_um,2.0153e+06
