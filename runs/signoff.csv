name,figure,value
gravina_pda,bench_lane_load_pct,94
gravina_pda,bench_partial_lane_load_pct,93
gravina_pda,bench_partial_trigger_rate_khz,250
gravina_pda,bench_trigger_rate_khz,1000
gravina_pda,bench_window_from_ns,20630
gravina_pda,bench_window_to_ns,270630
gravina_pda,cell_area_um2,1.24783e+06
gravina_pda,core_area_um2,4.22845e+06
gravina_pda,die_area_um2,8.16633e+06
gravina_pda,excepted_endpoints,42344
gravina_pda,exceptions,30
gravina_pda,hold_slack_ns,0.059391
gravina_pda,max_delays_ns,73.695
gravina_pda,period_ns,8.695
gravina_pda,power_mw,36.2398
gravina_pda,setup_slack_ns,0.182876
gravina_pda,synth_cells,54191
gravina_pda,timed_endpoints,118591
gravina_pda,wire_length_um,4.17634e+06
gravina_pda_135,bench_lane_load_pct,94
gravina_pda_135,bench_partial_lane_load_pct,93
gravina_pda_135,bench_partial_trigger_rate_khz,250
gravina_pda_135,bench_trigger_rate_khz,1000
gravina_pda_135,bench_window_from_ns,20630
gravina_pda_135,bench_window_to_ns,270630
gravina_pda_135,cell_area_um2,1.26508e+06
gravina_pda_135,core_area_um2,4.22845e+06
gravina_pda_135,die_area_um2,8.16633e+06
gravina_pda_135,excepted_endpoints,42380
gravina_pda_135,exceptions,30
gravina_pda_135,hold_slack_ns,0.064404
gravina_pda_135,max_delays_ns,72.407
gravina_pda_135,period_ns,7.407
gravina_pda_135,power_mw,40.5485
gravina_pda_135,setup_slack_ns,0.20375
gravina_pda_135,synth_cells,54239
gravina_pda_135,timed_endpoints,118730
gravina_pda_135,wire_length_um,4.27567e+06
gravina_pda_135_rev1,bench_lane_load_pct,94
gravina_pda_135_rev1,bench_partial_lane_load_pct,93
gravina_pda_135_rev1,bench_partial_trigger_rate_khz,250
gravina_pda_135_rev1,bench_trigger_rate_khz,1000
gravina_pda_135_rev1,bench_window_from_ns,20630
gravina_pda_135_rev1,bench_window_to_ns,270630
gravina_pda_135_rev1,cell_area_um2,1.27345e+06
gravina_pda_135_rev1,core_area_um2,4.22845e+06
gravina_pda_135_rev1,die_area_um2,8.16633e+06
gravina_pda_135_rev1,excepted_endpoints,42340
gravina_pda_135_rev1,exceptions,30
gravina_pda_135_rev1,hold_slack_ns,0.047628
gravina_pda_135_rev1,max_delays_ns,72.407
gravina_pda_135_rev1,period_ns,7.407
gravina_pda_135_rev1,power_mw,40.7825
gravina_pda_135_rev1,setup_slack_ns,0.285364
gravina_pda_135_rev1,synth_cells,54099
gravina_pda_135_rev1,timed_endpoints,118604
gravina_pda_135_rev1,wire_length_um,4.21578e+06
gravina_pda_eco,bench_lane_load_pct,94
gravina_pda_eco,bench_partial_lane_load_pct,93
gravina_pda_eco,bench_partial_trigger_rate_khz,250
gravina_pda_eco,bench_trigger_rate_khz,1000
gravina_pda_eco,bench_window_from_ns,20630
gravina_pda_eco,bench_window_to_ns,270630
gravina_pda_eco,cell_area_um2,1.24789e+06
gravina_pda_eco,core_area_um2,4.22845e+06
gravina_pda_eco,die_area_um2,8.16633e+06
gravina_pda_eco,excepted_endpoints,42348
gravina_pda_eco,exceptions,30
gravina_pda_eco,hold_slack_ns,0.059391
gravina_pda_eco,max_delays_ns,73.695
gravina_pda_eco,period_ns,8.695
gravina_pda_eco,power_mw,36.2409
gravina_pda_eco,setup_slack_ns,0.184396
gravina_pda_eco,synth_cells,54288
gravina_pda_eco,timed_endpoints,118604
gravina_pda_eco,wire_length_um,4.17646e+06
