name,figure,value
muscari_fec,bench_decoded_mbps,130.01
muscari_fec,cell_area_um2,1.67486e+06
muscari_fec,core_area_um2,6.09257e+06
muscari_fec,die_area_um2,6.20623e+06
muscari_fec,die_aspect,1.49348
muscari_fec,excepted_endpoints,31796
muscari_fec,exceptions,18
muscari_fec,hold_slack_ns,0.037024
muscari_fec,max_delays_ns,7
muscari_fec,multicycles,3
muscari_fec,period_ns,7.692
muscari_fec,power_mw,120.743
muscari_fec,setup_slack_ns,1.17605
muscari_fec,synth_cells,73021
muscari_fec,timed_endpoints,91622
muscari_fec,wire_length_um,5.50175e+06
muscari_fec_150,bench_decoded_mbps,149.97
muscari_fec_150,cell_area_um2,1.6958e+06
muscari_fec_150,core_area_um2,6.09257e+06
muscari_fec_150,die_area_um2,6.20623e+06
muscari_fec_150,die_aspect,1.49348
muscari_fec_150,excepted_endpoints,31796
muscari_fec_150,exceptions,18
muscari_fec_150,hold_slack_ns,0.04475
muscari_fec_150,max_delays_ns,6.4
muscari_fec_150,multicycles,3
muscari_fec_150,period_ns,6.667
muscari_fec_150,power_mw,138.814
muscari_fec_150,setup_slack_ns,0.543885
muscari_fec_150,synth_cells,74833
muscari_fec_150,timed_endpoints,91622
muscari_fec_150,wire_length_um,5.6375e+06
muscari_fec_2pass,bench_decoded_mbps,130.01
muscari_fec_2pass,cell_area_um2,1.11289e+06
muscari_fec_2pass,core_area_um2,3.64347e+06
muscari_fec_2pass,die_area_um2,3.72762e+06
muscari_fec_2pass,die_aspect,1.49414
muscari_fec_2pass,excepted_endpoints,20730
muscari_fec_2pass,exceptions,18
muscari_fec_2pass,hold_slack_ns,0.038768
muscari_fec_2pass,max_delays_ns,7
muscari_fec_2pass,multicycles,3
muscari_fec_2pass,period_ns,7.692
muscari_fec_2pass,power_mw,81.4082
muscari_fec_2pass,setup_slack_ns,1.18578
muscari_fec_2pass,synth_cells,49169
muscari_fec_2pass,timed_endpoints,59514
muscari_fec_2pass,wire_length_um,3.2828e+06
muscari_fec_eco,bench_decoded_mbps,130.01
muscari_fec_eco,cell_area_um2,1.67486e+06
muscari_fec_eco,core_area_um2,6.09257e+06
muscari_fec_eco,die_area_um2,6.20623e+06
muscari_fec_eco,die_aspect,1.49348
muscari_fec_eco,excepted_endpoints,31796
muscari_fec_eco,exceptions,18
muscari_fec_eco,hold_slack_ns,0.026863
muscari_fec_eco,max_delays_ns,7
muscari_fec_eco,multicycles,3
muscari_fec_eco,period_ns,7.692
muscari_fec_eco,power_mw,120.753
muscari_fec_eco,setup_slack_ns,1.18354
muscari_fec_eco,synth_cells,73021
muscari_fec_eco,timed_endpoints,91622
muscari_fec_eco,wire_length_um,5.50443e+06
