name,figure,value
palmas_rtr,bench_port_gbps,345.6
palmas_rtr,bench_pressure_port_gbps,343.8
palmas_rtr,bench_route_latency_cycles,4
palmas_rtr,cell_area_um2,12885.8
palmas_rtr,core_area_um2,39662
palmas_rtr,die_area_um2,40564.3
palmas_rtr,excepted_endpoints,264
palmas_rtr,exceptions,17
palmas_rtr,hold_slack_ns,0.003405
palmas_rtr,max_delays_ns,0.74
palmas_rtr,period_ns,0.7407
palmas_rtr,power_mw,128.431
palmas_rtr,setup_slack_ns,0.006654
palmas_rtr,synth_cells,66585
palmas_rtr,timed_endpoints,104504
palmas_rtr,wire_length_um,756778
palmas_rtr_eco1,bench_port_gbps,345.6
palmas_rtr_eco1,bench_pressure_port_gbps,343.8
palmas_rtr_eco1,bench_route_latency_cycles,4
palmas_rtr_eco1,cell_area_um2,13100.7
palmas_rtr_eco1,core_area_um2,39662
palmas_rtr_eco1,die_area_um2,40564.3
palmas_rtr_eco1,excepted_endpoints,348
palmas_rtr_eco1,exceptions,17
palmas_rtr_eco1,hold_slack_ns,0.003257
palmas_rtr_eco1,max_delays_ns,0.74
palmas_rtr_eco1,period_ns,0.7407
palmas_rtr_eco1,power_mw,128.485
palmas_rtr_eco1,setup_slack_ns,0.00928
palmas_rtr_eco1,synth_cells,66878
palmas_rtr_eco1,timed_endpoints,104716
palmas_rtr_eco1,wire_length_um,771562
palmas_rtr_eco2,bench_port_gbps,345.6
palmas_rtr_eco2,bench_pressure_port_gbps,343.8
palmas_rtr_eco2,bench_route_latency_cycles,4
palmas_rtr_eco2,cell_area_um2,13212.3
palmas_rtr_eco2,core_area_um2,39662
palmas_rtr_eco2,die_area_um2,40564.3
palmas_rtr_eco2,excepted_endpoints,348
palmas_rtr_eco2,exceptions,17
palmas_rtr_eco2,hold_slack_ns,0.007532
palmas_rtr_eco2,max_delays_ns,0.74
palmas_rtr_eco2,period_ns,0.7407
palmas_rtr_eco2,power_mw,128.484
palmas_rtr_eco2,setup_slack_ns,0.00483
palmas_rtr_eco2,synth_cells,66878
palmas_rtr_eco2,timed_endpoints,104716
palmas_rtr_eco2,wire_length_um,772140
palmas_rtr_eco3,bench_port_gbps,345.6
palmas_rtr_eco3,bench_pressure_port_gbps,343.8
palmas_rtr_eco3,bench_route_latency_cycles,4
palmas_rtr_eco3,cell_area_um2,13185.3
palmas_rtr_eco3,core_area_um2,39662
palmas_rtr_eco3,die_area_um2,40564.3
palmas_rtr_eco3,excepted_endpoints,344
palmas_rtr_eco3,exceptions,17
palmas_rtr_eco3,hold_slack_ns,0.000594
palmas_rtr_eco3,max_delays_ns,0.74
palmas_rtr_eco3,period_ns,0.7407
palmas_rtr_eco3,power_mw,128.128
palmas_rtr_eco3,setup_slack_ns,0.006214
palmas_rtr_eco3,synth_cells,68527
palmas_rtr_eco3,timed_endpoints,105048
palmas_rtr_eco3,wire_length_um,770548
palmas_rtr_vc2,bench_port_gbps,345.6
palmas_rtr_vc2,bench_pressure_port_gbps,339.6
palmas_rtr_vc2,bench_route_latency_cycles,4
palmas_rtr_vc2,cell_area_um2,11242.4
palmas_rtr_vc2,core_area_um2,37542.8
palmas_rtr_vc2,die_area_um2,38420.9
palmas_rtr_vc2,excepted_endpoints,344
palmas_rtr_vc2,exceptions,17
palmas_rtr_vc2,hold_slack_ns,0.005219
palmas_rtr_vc2,max_delays_ns,0.74
palmas_rtr_vc2,period_ns,0.7407
palmas_rtr_vc2,power_mw,123.418
palmas_rtr_vc2,setup_slack_ns,0.013644
palmas_rtr_vc2,synth_cells,58941
palmas_rtr_vc2,timed_endpoints,92698
palmas_rtr_vc2,wire_length_um,687110
palmas_rtr_vc2_eco1,bench_port_gbps,345.6
palmas_rtr_vc2_eco1,bench_pressure_port_gbps,339.6
palmas_rtr_vc2_eco1,bench_route_latency_cycles,4
palmas_rtr_vc2_eco1,cell_area_um2,11251.6
palmas_rtr_vc2_eco1,core_area_um2,37542.8
palmas_rtr_vc2_eco1,die_area_um2,38420.9
palmas_rtr_vc2_eco1,excepted_endpoints,344
palmas_rtr_vc2_eco1,exceptions,17
palmas_rtr_vc2_eco1,hold_slack_ns,0.004161
palmas_rtr_vc2_eco1,max_delays_ns,0.74
palmas_rtr_vc2_eco1,period_ns,0.7407
palmas_rtr_vc2_eco1,power_mw,122.882
palmas_rtr_vc2_eco1,setup_slack_ns,0.002819
palmas_rtr_vc2_eco1,synth_cells,59308
palmas_rtr_vc2_eco1,timed_endpoints,93032
palmas_rtr_vc2_eco1,wire_length_um,679105
