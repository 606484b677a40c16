name,figure,value
elara_mc,bench_cycles,19144
elara_mc,bench_rx_line_mbps,13987
elara_mc,bench_rx_mbps,25600
elara_mc,bench_tx_line_mbps,14073
elara_mc,bench_tx_mbps,25600
elara_mc,cell_area_um2,13807.7
elara_mc,core_area_um2,31469.5
elara_mc,die_area_um2,32479.6
elara_mc,excepted_endpoints,108214
elara_mc,exceptions,31
elara_mc,hold_slack_ns,0.00713
elara_mc,max_delays_ns,11.25
elara_mc,period_ns,1.25
elara_mc,power_mw,84.4051
elara_mc,setup_slack_ns,0.009136
elara_mc,synth_cells,85034
elara_mc,timed_endpoints,90473
elara_mc,wire_length_um,577012
elara_mc_ack_timer,bench_cycles,19168
elara_mc_ack_timer,bench_rx_line_mbps,13987
elara_mc_ack_timer,bench_rx_mbps,25600
elara_mc_ack_timer,bench_tx_line_mbps,14073
elara_mc_ack_timer,bench_tx_mbps,25600
elara_mc_ack_timer,cell_area_um2,13513.4
elara_mc_ack_timer,core_area_um2,31469.5
elara_mc_ack_timer,die_area_um2,32479.6
elara_mc_ack_timer,excepted_endpoints,106426
elara_mc_ack_timer,exceptions,31
elara_mc_ack_timer,hold_slack_ns,0.008083
elara_mc_ack_timer,max_delays_ns,11.25
elara_mc_ack_timer,period_ns,1.25
elara_mc_ack_timer,power_mw,83.7503
elara_mc_ack_timer,setup_slack_ns,0.017696
elara_mc_ack_timer,synth_cells,83746
elara_mc_ack_timer,timed_endpoints,88983
elara_mc_ack_timer,wire_length_um,568335
