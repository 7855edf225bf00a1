name,figure,value
muscari_fec,bench_decoded_mbps,130.01
muscari_fec,cell_area_um2,1.65811e+06
muscari_fec,core_area_um2,6.08115e+06
muscari_fec,die_area_um2,6.19773e+06
muscari_fec,excepted_endpoints,32594
muscari_fec,exceptions,18
muscari_fec,hold_slack_ns,0.053111
muscari_fec,max_delays_ns,7
muscari_fec,multicycles,3
muscari_fec,period_ns,7.692
muscari_fec,power_mw,156.352
muscari_fec,setup_slack_ns,0.953007
muscari_fec,synth_cells,73933
muscari_fec,timed_endpoints,91966
muscari_fec,wire_length_um,5.77041e+06
