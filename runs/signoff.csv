name,figure,value
sic,bench_residual_rate_pct,100
sic,bench_rx_latency_cycles,2
sic,bench_taps,8
sic,bench_tx_latency_cycles,8
sic,bench_update_cycles,64
sic,cell_area_um2,16670.3
sic,core_area_um2,34130.4
sic,die_area_um2,35789.5
sic,excepted_endpoints,178
sic,exceptions,11
sic,hold_slack_ns,0.012009
sic,max_delays_ns,5.605
sic,period_ns,0.94118
sic,power_mw,34.2469
sic,rx_latency_spread_cycles,0
sic,setup_slack_ns,0.010288
sic,synth_cells,112162
sic,timed_endpoints,55751
sic,update_cycles_at_12_taps,144
sic,wire_length_um,943957
