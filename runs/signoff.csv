name,figure,value
bbrx_chip,bench_data_kbps,6400
bbrx_chip,cell_area_um2,239.501
bbrx_chip,core_area_um2,4.96821e+06
bbrx_chip,die_area_um2,8.64512e+06
bbrx_chip,excepted_endpoints,70
bbrx_chip,exceptions,20
bbrx_chip,hold_slack_ns,0.111338
bbrx_chip,max_delays_ns,50
bbrx_chip,multicycles,9
bbrx_chip,period_ns,7.5
bbrx_chip,power_mw,97.7713
bbrx_chip,setup_slack_ns,0.316934
bbrx_chip,synth_cells,44
bbrx_chip,timed_endpoints,88
bbrx_chip,wire_length_um,4162.77
bbrx_core,bench_data_kbps,6400
bbrx_core,cell_area_um2,1.98797e+06
bbrx_core,core_area_um2,4.79664e+06
bbrx_core,die_area_um2,4.8341e+06
bbrx_core,excepted_endpoints,470
bbrx_core,exceptions,22
bbrx_core,hold_slack_ns,0.030561
bbrx_core,max_delays_ns,36.2
bbrx_core,multicycles,9
bbrx_core,period_ns,7.5
bbrx_core,power_mw,93.5116
bbrx_core,setup_slack_ns,0.049558
bbrx_core,synth_cells,86570
bbrx_core,timed_endpoints,64666
bbrx_core,wire_length_um,8.61061e+06
