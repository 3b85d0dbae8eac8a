name,figure,value
rlu_quad,bench_lookup_rate,1.912
rlu_quad,cell_area_um2,294296
rlu_quad,core_area_um2,881134
rlu_quad,die_area_um2,925888
rlu_quad,excepted_endpoints,3
rlu_quad,exceptions,3
rlu_quad,hold_slack_ns,0.075264
rlu_quad,period_ns,8.503
rlu_quad,power_mw,10.9671
rlu_quad,setup_slack_ns,0.582453
rlu_quad,synth_cells,9868
rlu_quad,timed_endpoints,17317
rlu_quad,wire_length_um,926806
rlu_quad_eco,bench_lookup_rate,1.912
rlu_quad_eco,bench_lookup_rate_parked,1.91
rlu_quad_eco,cell_area_um2,296279
rlu_quad_eco,core_area_um2,881134
rlu_quad_eco,die_area_um2,925888
rlu_quad_eco,eco_changed_cells,94
rlu_quad_eco,excepted_endpoints,3
rlu_quad_eco,exceptions,3
rlu_quad_eco,hold_slack_ns,0.075938
rlu_quad_eco,period_ns,8.503
rlu_quad_eco,power_mw,11.0933
rlu_quad_eco,setup_slack_ns,0.382929
rlu_quad_eco,synth_cells,9950
rlu_quad_eco,timed_endpoints,17437
rlu_quad_eco,wire_length_um,943650
rlu_quad_metal,bench_lookup_rate,1.912
rlu_quad_metal,bench_lookup_rate_doorbell,1.906
rlu_quad_metal,bench_lookup_rate_parked,1.909
rlu_quad_metal,cell_area_um2,296279
rlu_quad_metal,core_area_um2,881134
rlu_quad_metal,die_area_um2,925888
rlu_quad_metal,excepted_endpoints,3
rlu_quad_metal,exceptions,3
rlu_quad_metal,hold_slack_ns,0.075938
rlu_quad_metal,period_ns,8.503
rlu_quad_metal,power_mw,11.0935
rlu_quad_metal,setup_slack_ns,0.383832
rlu_quad_metal,synth_cells,9943
rlu_quad_metal,timed_endpoints,17437
rlu_quad_metal,wire_length_um,943638
rlu_top,bench_lookup_rate,1.912
rlu_top,cell_area_um2,171729
rlu_top,core_area_um2,6.58088e+06
rlu_top,die_area_um2,6.6171e+06
rlu_top,excepted_endpoints,855
rlu_top,exceptions,5
rlu_top,hold_slack_ns,0.047873
rlu_top,max_delays_ns,24
rlu_top,period_ns,8.503
rlu_top,power_mw,68.3048
rlu_top,setup_slack_ns,1.7466
rlu_top,synth_cells,3018
rlu_top,timed_endpoints,9029
rlu_top,wire_length_um,2.32333e+06
rlu_top_eco,bench_lookup_rate,1.912
rlu_top_eco,bench_lookup_rate_parked,1.91
rlu_top_eco,cell_area_um2,171729
rlu_top_eco,core_area_um2,6.58088e+06
rlu_top_eco,die_area_um2,6.6171e+06
rlu_top_eco,excepted_endpoints,855
rlu_top_eco,exceptions,5
rlu_top_eco,hold_slack_ns,0.047873
rlu_top_eco,max_delays_ns,24
rlu_top_eco,period_ns,8.503
rlu_top_eco,power_mw,68.8097
rlu_top_eco,setup_slack_ns,1.59506
rlu_top_eco,synth_cells,3018
rlu_top_eco,timed_endpoints,9029
rlu_top_eco,wire_length_um,2.32333e+06
rlu_top_metal,bench_lookup_rate,1.912
rlu_top_metal,bench_lookup_rate_doorbell,1.906
rlu_top_metal,bench_lookup_rate_parked,1.909
rlu_top_metal,cell_area_um2,171729
rlu_top_metal,core_area_um2,6.58088e+06
rlu_top_metal,die_area_um2,6.6171e+06
rlu_top_metal,excepted_endpoints,855
rlu_top_metal,exceptions,5
rlu_top_metal,hold_slack_ns,0.047873
rlu_top_metal,max_delays_ns,24
rlu_top_metal,period_ns,8.503
rlu_top_metal,power_mw,68.8103
rlu_top_metal,setup_slack_ns,1.59627
rlu_top_metal,synth_cells,3018
rlu_top_metal,timed_endpoints,9029
rlu_top_metal,wire_length_um,2.32333e+06
