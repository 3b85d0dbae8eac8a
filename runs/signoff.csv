name,figure,value
rlu_quad,bench_lookup_rate,1.912
rlu_quad,cell_area_um2,292316
rlu_quad,core_area_um2,881134
rlu_quad,die_area_um2,925888
rlu_quad,excepted_endpoints,3
rlu_quad,exceptions,3
rlu_quad,hold_slack_ns,0.047251
rlu_quad,period_ns,8.503
rlu_quad,power_mw,10.9828
rlu_quad,setup_slack_ns,0.656884
rlu_quad,synth_cells,9868
rlu_quad,timed_endpoints,17317
rlu_quad,wire_length_um,884630
