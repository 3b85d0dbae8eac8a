name,figure,value
rlu_quad,bench_lookup_rate,1.912
rlu_quad,cell_area_um2,300965
rlu_quad,core_area_um2,881134
rlu_quad,die_area_um2,925888
rlu_quad,excepted_endpoints,3
rlu_quad,exceptions,3
rlu_quad,hold_slack_ns,0.068199
rlu_quad,period_ns,8.503
rlu_quad,power_mw,11.6245
rlu_quad,setup_slack_ns,0.594484
rlu_quad,synth_cells,9851
rlu_quad,timed_endpoints,17317
rlu_quad,wire_length_um,945149
rlu_quad_130,bench_lookup_rate,1.912
rlu_quad_130,bench_lookup_rate_doorbell,1.906
rlu_quad_130,bench_lookup_rate_parked,1.909
rlu_quad_130,cell_area_um2,303007
rlu_quad_130,core_area_um2,881134
rlu_quad_130,die_area_um2,925888
rlu_quad_130,excepted_endpoints,3
rlu_quad_130,exceptions,3
rlu_quad_130,hold_slack_ns,0.067997
rlu_quad_130,period_ns,7.692
rlu_quad_130,power_mw,12.9898
rlu_quad_130,setup_slack_ns,0.18525
rlu_quad_130,synth_cells,9926
rlu_quad_130,timed_endpoints,17437
rlu_quad_130,wire_length_um,962570
rlu_quad_eco,bench_lookup_rate,1.912
rlu_quad_eco,bench_lookup_rate_parked,1.91
rlu_quad_eco,cell_area_um2,303007
rlu_quad_eco,core_area_um2,881134
rlu_quad_eco,die_area_um2,925888
rlu_quad_eco,eco_changed_cells,100
rlu_quad_eco,excepted_endpoints,3
rlu_quad_eco,exceptions,3
rlu_quad_eco,hold_slack_ns,0.067997
rlu_quad_eco,period_ns,8.503
rlu_quad_eco,power_mw,11.7511
rlu_quad_eco,setup_slack_ns,0.595639
rlu_quad_eco,synth_cells,9963
rlu_quad_eco,timed_endpoints,17437
rlu_quad_eco,wire_length_um,962610
rlu_quad_metal,bench_lookup_rate,1.912
rlu_quad_metal,bench_lookup_rate_doorbell,1.906
rlu_quad_metal,bench_lookup_rate_parked,1.909
rlu_quad_metal,cell_area_um2,303007
rlu_quad_metal,core_area_um2,881134
rlu_quad_metal,die_area_um2,925888
rlu_quad_metal,excepted_endpoints,3
rlu_quad_metal,exceptions,3
rlu_quad_metal,hold_slack_ns,0.067997
rlu_quad_metal,period_ns,8.503
rlu_quad_metal,power_mw,11.7513
rlu_quad_metal,setup_slack_ns,0.595639
rlu_quad_metal,synth_cells,9926
rlu_quad_metal,timed_endpoints,17437
rlu_quad_metal,wire_length_um,962570
rlu_top,bench_lookup_rate,1.912
rlu_top,cell_area_um2,170722
rlu_top,core_area_um2,6.58088e+06
rlu_top,die_area_um2,6.6171e+06
rlu_top,excepted_endpoints,855
rlu_top,exceptions,5
rlu_top,hold_slack_ns,0.069593
rlu_top,max_delays_ns,24
rlu_top,period_ns,8.503
rlu_top,power_mw,71.5057
rlu_top,setup_slack_ns,1.51828
rlu_top,synth_cells,3024
rlu_top,timed_endpoints,9029
rlu_top,wire_length_um,2.3947e+06
rlu_top_130,bench_lookup_rate,1.912
rlu_top_130,bench_lookup_rate_doorbell,1.906
rlu_top_130,bench_lookup_rate_parked,1.909
rlu_top_130,cell_area_um2,170722
rlu_top_130,core_area_um2,6.58088e+06
rlu_top_130,die_area_um2,6.6171e+06
rlu_top_130,excepted_endpoints,855
rlu_top_130,exceptions,5
rlu_top_130,hold_slack_ns,0.069593
rlu_top_130,max_delays_ns,24
rlu_top_130,period_ns,7.692
rlu_top_130,power_mw,79.6029
rlu_top_130,setup_slack_ns,0.70728
rlu_top_130,synth_cells,3024
rlu_top_130,timed_endpoints,9029
rlu_top_130,wire_length_um,2.3947e+06
rlu_top_eco,bench_lookup_rate,1.912
rlu_top_eco,bench_lookup_rate_parked,1.91
rlu_top_eco,cell_area_um2,170722
rlu_top_eco,core_area_um2,6.58088e+06
rlu_top_eco,die_area_um2,6.6171e+06
rlu_top_eco,excepted_endpoints,855
rlu_top_eco,exceptions,5
rlu_top_eco,hold_slack_ns,0.069593
rlu_top_eco,max_delays_ns,24
rlu_top_eco,period_ns,8.503
rlu_top_eco,power_mw,72.0122
rlu_top_eco,setup_slack_ns,1.51828
rlu_top_eco,synth_cells,3024
rlu_top_eco,timed_endpoints,9029
rlu_top_eco,wire_length_um,2.3947e+06
rlu_top_metal,bench_lookup_rate,1.912
rlu_top_metal,bench_lookup_rate_doorbell,1.906
rlu_top_metal,bench_lookup_rate_parked,1.909
rlu_top_metal,cell_area_um2,170722
rlu_top_metal,core_area_um2,6.58088e+06
rlu_top_metal,die_area_um2,6.6171e+06
rlu_top_metal,excepted_endpoints,855
rlu_top_metal,exceptions,5
rlu_top_metal,hold_slack_ns,0.069593
rlu_top_metal,max_delays_ns,24
rlu_top_metal,period_ns,8.503
rlu_top_metal,power_mw,72.0126
rlu_top_metal,setup_slack_ns,1.51828
rlu_top_metal,synth_cells,3024
rlu_top_metal,timed_endpoints,9029
rlu_top_metal,wire_length_um,2.3947e+06
