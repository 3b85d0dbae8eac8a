name,figure,value
rlu_quad,bench_lookup_rate,1.911
rlu_quad,bench_power_window_ns,209107
rlu_quad,cell_area_um2,298139
rlu_quad,core_area_um2,881134
rlu_quad,die_area_um2,925888
rlu_quad,excepted_endpoints,3
rlu_quad,exceptions,3
rlu_quad,hold_slack_ns,0.085593
rlu_quad,period_ns,8.503
rlu_quad,power_mw,9.27802
rlu_quad,setup_slack_ns,0.480017
rlu_quad,synth_cells,9932
rlu_quad,timed_endpoints,17401
rlu_quad,wire_length_um,957789
rlu_quad_130,bench_lookup_rate,1.911
rlu_quad_130,bench_lookup_rate_doorbell,1.91
rlu_quad_130,bench_lookup_rate_parked,1.912
rlu_quad_130,bench_power_window_ns,189163
rlu_quad_130,cell_area_um2,300383
rlu_quad_130,core_area_um2,881134
rlu_quad_130,die_area_um2,925888
rlu_quad_130,excepted_endpoints,3
rlu_quad_130,exceptions,3
rlu_quad_130,hold_slack_ns,0.084053
rlu_quad_130,period_ns,7.692
rlu_quad_130,power_mw,10.3825
rlu_quad_130,setup_slack_ns,0.32534
rlu_quad_130,synth_cells,10025
rlu_quad_130,timed_endpoints,17521
rlu_quad_130,wire_length_um,976089
rlu_quad_compact,bench_lookup_rate,1.911
rlu_quad_compact,bench_lookup_rate_doorbell,1.91
rlu_quad_compact,bench_lookup_rate_parked,1.912
rlu_quad_compact,bench_power_window_ns,209107
rlu_quad_compact,cell_area_um2,300009
rlu_quad_compact,core_area_um2,674304
rlu_quad_compact,die_area_um2,713391
rlu_quad_compact,excepted_endpoints,3
rlu_quad_compact,exceptions,3
rlu_quad_compact,hold_slack_ns,0.08453
rlu_quad_compact,period_ns,8.503
rlu_quad_compact,power_mw,9.05524
rlu_quad_compact,setup_slack_ns,0.461629
rlu_quad_compact,synth_cells,10025
rlu_quad_compact,timed_endpoints,17515
rlu_quad_compact,wire_length_um,884898
rlu_quad_eco,bench_lookup_rate,1.911
rlu_quad_eco,bench_lookup_rate_parked,1.912
rlu_quad_eco,bench_power_window_ns,209107
rlu_quad_eco,cell_area_um2,300383
rlu_quad_eco,core_area_um2,881134
rlu_quad_eco,die_area_um2,925888
rlu_quad_eco,eco_changed_cells,120
rlu_quad_eco,excepted_endpoints,3
rlu_quad_eco,exceptions,3
rlu_quad_eco,hold_slack_ns,0.083934
rlu_quad_eco,period_ns,8.503
rlu_quad_eco,power_mw,9.39262
rlu_quad_eco,setup_slack_ns,0.481545
rlu_quad_eco,synth_cells,10014
rlu_quad_eco,timed_endpoints,17521
rlu_quad_eco,wire_length_um,976090
rlu_quad_metal,bench_lookup_rate,1.911
rlu_quad_metal,bench_lookup_rate_doorbell,1.91
rlu_quad_metal,bench_lookup_rate_parked,1.912
rlu_quad_metal,bench_power_window_ns,209107
rlu_quad_metal,cell_area_um2,300383
rlu_quad_metal,core_area_um2,881134
rlu_quad_metal,die_area_um2,925888
rlu_quad_metal,excepted_endpoints,3
rlu_quad_metal,exceptions,3
rlu_quad_metal,hold_slack_ns,0.084053
rlu_quad_metal,period_ns,8.503
rlu_quad_metal,power_mw,9.39264
rlu_quad_metal,setup_slack_ns,0.481545
rlu_quad_metal,synth_cells,10025
rlu_quad_metal,timed_endpoints,17521
rlu_quad_metal,wire_length_um,976089
rlu_top,bench_lookup_rate,1.911
rlu_top,bench_power_window_ns,209107
rlu_top,cell_area_um2,176895
rlu_top,core_area_um2,6.58088e+06
rlu_top,die_area_um2,6.6171e+06
rlu_top,excepted_endpoints,877
rlu_top,exceptions,5
rlu_top,hold_slack_ns,0.052025
rlu_top,max_delays_ns,24
rlu_top,period_ns,8.503
rlu_top,power_mw,61.4682
rlu_top,setup_slack_ns,1.60864
rlu_top,synth_cells,3030
rlu_top,timed_endpoints,9085
rlu_top,wire_length_um,2.41497e+06
rlu_top_130,bench_lookup_rate,1.911
rlu_top_130,bench_lookup_rate_doorbell,1.91
rlu_top_130,bench_lookup_rate_parked,1.912
rlu_top_130,bench_power_window_ns,189163
rlu_top_130,cell_area_um2,176895
rlu_top_130,core_area_um2,6.58088e+06
rlu_top_130,die_area_um2,6.6171e+06
rlu_top_130,excepted_endpoints,877
rlu_top_130,exceptions,5
rlu_top_130,hold_slack_ns,0.052025
rlu_top_130,max_delays_ns,24
rlu_top_130,period_ns,7.692
rlu_top_130,power_mw,68.4537
rlu_top_130,setup_slack_ns,0.797639
rlu_top_130,synth_cells,3030
rlu_top_130,timed_endpoints,9085
rlu_top_130,wire_length_um,2.41497e+06
rlu_top_compact,bench_lookup_rate,1.911
rlu_top_compact,bench_lookup_rate_doorbell,1.91
rlu_top_compact,bench_lookup_rate_parked,1.912
rlu_top_compact,bench_power_window_ns,209107
rlu_top_compact,cell_area_um2,180899
rlu_top_compact,core_area_um2,5.14219e+06
rlu_top_compact,die_area_um2,5.17348e+06
rlu_top_compact,excepted_endpoints,877
rlu_top_compact,exceptions,5
rlu_top_compact,hold_slack_ns,0.076003
rlu_top_compact,max_delays_ns,24
rlu_top_compact,period_ns,8.503
rlu_top_compact,power_mw,60.1818
rlu_top_compact,setup_slack_ns,1.31199
rlu_top_compact,synth_cells,3030
rlu_top_compact,timed_endpoints,9085
rlu_top_compact,wire_length_um,2.02409e+06
rlu_top_eco,bench_lookup_rate,1.911
rlu_top_eco,bench_lookup_rate_parked,1.912
rlu_top_eco,bench_power_window_ns,209107
rlu_top_eco,cell_area_um2,176895
rlu_top_eco,core_area_um2,6.58088e+06
rlu_top_eco,die_area_um2,6.6171e+06
rlu_top_eco,excepted_endpoints,877
rlu_top_eco,exceptions,5
rlu_top_eco,hold_slack_ns,0.052025
rlu_top_eco,max_delays_ns,24
rlu_top_eco,period_ns,8.503
rlu_top_eco,power_mw,61.9266
rlu_top_eco,setup_slack_ns,1.60864
rlu_top_eco,synth_cells,3030
rlu_top_eco,timed_endpoints,9085
rlu_top_eco,wire_length_um,2.41497e+06
rlu_top_metal,bench_lookup_rate,1.911
rlu_top_metal,bench_lookup_rate_doorbell,1.91
rlu_top_metal,bench_lookup_rate_parked,1.912
rlu_top_metal,bench_power_window_ns,209107
rlu_top_metal,cell_area_um2,176895
rlu_top_metal,core_area_um2,6.58088e+06
rlu_top_metal,die_area_um2,6.6171e+06
rlu_top_metal,excepted_endpoints,877
rlu_top_metal,exceptions,5
rlu_top_metal,hold_slack_ns,0.052025
rlu_top_metal,max_delays_ns,24
rlu_top_metal,period_ns,8.503
rlu_top_metal,power_mw,61.9267
rlu_top_metal,setup_slack_ns,1.60864
rlu_top_metal,synth_cells,3030
rlu_top_metal,timed_endpoints,9085
rlu_top_metal,wire_length_um,2.41497e+06
