name,figure,value
bindweed_iqs,bench_bchange_rounds,288
bindweed_iqs,bench_link_beats_per_kcycle,1000
bindweed_iqs,bench_nak_replay_cycles,7
bindweed_iqs,bench_nak_replay_cycles_stress,7
bindweed_iqs,bench_phy_clk_max_low_ps,6530
bindweed_iqs,bench_phy_clk_min_high_ps,500
bindweed_iqs,bench_phy_clk_min_low_ps,500
bindweed_iqs,cell_area_um2,8403.78
bindweed_iqs,core_area_um2,17469.1
bindweed_iqs,die_area_um2,18661.4
bindweed_iqs,excepted_endpoints,1982
bindweed_iqs,exceptions,59
bindweed_iqs,hold_slack_ns,0.017654
bindweed_iqs,max_delays_ns,19.9345
bindweed_iqs,period_ns,1
bindweed_iqs,power_mw,59.4581
bindweed_iqs,setup_slack_ns,0.06221
bindweed_iqs,synth_cells,50134
bindweed_iqs,timed_endpoints,54913
bindweed_iqs,wire_length_um,305125
bindweed_iqs_capture,bench_bchange_rounds,288
bindweed_iqs_capture,bench_link_beats_per_kcycle,1000
bindweed_iqs_capture,bench_nak_replay_cycles,7
bindweed_iqs_capture,bench_nak_replay_cycles_stress,7
bindweed_iqs_capture,bench_phy_clk_max_low_ps,6530
bindweed_iqs_capture,bench_phy_clk_min_high_ps,500
bindweed_iqs_capture,bench_phy_clk_min_low_ps,500
bindweed_iqs_capture,cell_area_um2,8399.09
bindweed_iqs_capture,core_area_um2,17469.1
bindweed_iqs_capture,die_area_um2,18661.4
bindweed_iqs_capture,excepted_endpoints,2006
bindweed_iqs_capture,exceptions,70
bindweed_iqs_capture,hold_slack_ns,0.005186
bindweed_iqs_capture,max_delays_ns,19.9345
bindweed_iqs_capture,period_ns,1
bindweed_iqs_capture,power_mw,59.4662
bindweed_iqs_capture,setup_slack_ns,0.056864
bindweed_iqs_capture,synth_cells,50279
bindweed_iqs_capture,timed_endpoints,73210
bindweed_iqs_capture,wire_length_um,310191
bindweed_iqs_compact,bench_bchange_rounds,342
bindweed_iqs_compact,bench_link_beats_per_kcycle,1000
bindweed_iqs_compact,bench_nak_replay_cycles,7
bindweed_iqs_compact,bench_nak_replay_cycles_stress,7
bindweed_iqs_compact,bench_phy_clk_max_low_ps,6330
bindweed_iqs_compact,bench_phy_clk_min_high_ps,417
bindweed_iqs_compact,bench_phy_clk_min_low_ps,417
bindweed_iqs_compact,cell_area_um2,8523.61
bindweed_iqs_compact,core_area_um2,14865.7
bindweed_iqs_compact,die_area_um2,15967
bindweed_iqs_compact,excepted_endpoints,2006
bindweed_iqs_compact,exceptions,70
bindweed_iqs_compact,hold_slack_ns,0.019323
bindweed_iqs_compact,max_delays_ns,19.7678
bindweed_iqs_compact,period_ns,0.8333
bindweed_iqs_compact,power_mw,23.5704
bindweed_iqs_compact,setup_slack_ns,0.059791
bindweed_iqs_compact,synth_cells,50465
bindweed_iqs_compact,timed_endpoints,73458
bindweed_iqs_compact,wire_length_um,313195
bindweed_iqs_eco,bench_bchange_rounds,288
bindweed_iqs_eco,bench_link_beats_per_kcycle,1000
bindweed_iqs_eco,bench_nak_replay_cycles,7
bindweed_iqs_eco,bench_nak_replay_cycles_stress,7
bindweed_iqs_eco,bench_phy_clk_max_low_ps,6530
bindweed_iqs_eco,bench_phy_clk_min_high_ps,500
bindweed_iqs_eco,bench_phy_clk_min_low_ps,500
bindweed_iqs_eco,cell_area_um2,8398.28
bindweed_iqs_eco,core_area_um2,17469.1
bindweed_iqs_eco,die_area_um2,18661.4
bindweed_iqs_eco,excepted_endpoints,1982
bindweed_iqs_eco,exceptions,59
bindweed_iqs_eco,hold_slack_ns,0.015763
bindweed_iqs_eco,max_delays_ns,19.9345
bindweed_iqs_eco,period_ns,1
bindweed_iqs_eco,power_mw,59.4626
bindweed_iqs_eco,setup_slack_ns,0.056864
bindweed_iqs_eco,synth_cells,50279
bindweed_iqs_eco,timed_endpoints,54913
bindweed_iqs_eco,wire_length_um,310171
bindweed_iqs_gating,bench_bchange_rounds,288
bindweed_iqs_gating,bench_link_beats_per_kcycle,1000
bindweed_iqs_gating,bench_nak_replay_cycles,7
bindweed_iqs_gating,bench_nak_replay_cycles_stress,7
bindweed_iqs_gating,bench_phy_clk_max_low_ps,6530
bindweed_iqs_gating,bench_phy_clk_min_high_ps,500
bindweed_iqs_gating,bench_phy_clk_min_low_ps,500
bindweed_iqs_gating,cell_area_um2,8443.31
bindweed_iqs_gating,core_area_um2,17469.1
bindweed_iqs_gating,die_area_um2,18661.4
bindweed_iqs_gating,excepted_endpoints,2006
bindweed_iqs_gating,exceptions,70
bindweed_iqs_gating,hold_slack_ns,0.018889
bindweed_iqs_gating,max_delays_ns,19.9345
bindweed_iqs_gating,period_ns,1
bindweed_iqs_gating,power_mw,22.8022
bindweed_iqs_gating,setup_slack_ns,0.057095
bindweed_iqs_gating,synth_cells,50277
bindweed_iqs_gating,timed_endpoints,73274
bindweed_iqs_gating,wire_length_um,341116
bindweed_iqs_respin,bench_bchange_rounds,342
bindweed_iqs_respin,bench_gearcut_max_low_ps,6541
bindweed_iqs_respin,bench_link_beats_per_kcycle,1000
bindweed_iqs_respin,bench_nak_replay_cycles,7
bindweed_iqs_respin,bench_nak_replay_cycles_stress,7
bindweed_iqs_respin,bench_phy_clk_max_low_ps,5497
bindweed_iqs_respin,bench_phy_clk_min_high_ps,417
bindweed_iqs_respin,bench_phy_clk_min_low_ps,417
bindweed_iqs_respin,cell_area_um2,8914.71
bindweed_iqs_respin,core_area_um2,14865.7
bindweed_iqs_respin,die_area_um2,15967
bindweed_iqs_respin,excepted_endpoints,2070
bindweed_iqs_respin,exceptions,70
bindweed_iqs_respin,hold_slack_ns,0.020352
bindweed_iqs_respin,max_delays_ns,19.7678
bindweed_iqs_respin,period_ns,0.8333
bindweed_iqs_respin,power_mw,24.7462
bindweed_iqs_respin,setup_slack_ns,0.054674
bindweed_iqs_respin,synth_cells,52376
bindweed_iqs_respin,timed_endpoints,77310
bindweed_iqs_respin,wire_length_um,325851
bindweed_iqs_speed,bench_bchange_rounds,342
bindweed_iqs_speed,bench_link_beats_per_kcycle,1000
bindweed_iqs_speed,bench_nak_replay_cycles,7
bindweed_iqs_speed,bench_nak_replay_cycles_stress,7
bindweed_iqs_speed,bench_phy_clk_max_low_ps,6330
bindweed_iqs_speed,bench_phy_clk_min_high_ps,417
bindweed_iqs_speed,bench_phy_clk_min_low_ps,417
bindweed_iqs_speed,cell_area_um2,8485.6
bindweed_iqs_speed,core_area_um2,17469.1
bindweed_iqs_speed,die_area_um2,18661.4
bindweed_iqs_speed,excepted_endpoints,2006
bindweed_iqs_speed,exceptions,70
bindweed_iqs_speed,hold_slack_ns,0.020689
bindweed_iqs_speed,max_delays_ns,19.7678
bindweed_iqs_speed,period_ns,0.8333
bindweed_iqs_speed,power_mw,23.4635
bindweed_iqs_speed,setup_slack_ns,0.048828
bindweed_iqs_speed,synth_cells,50465
bindweed_iqs_speed,timed_endpoints,73458
bindweed_iqs_speed,wire_length_um,340627
