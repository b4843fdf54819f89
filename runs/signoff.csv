name,figure,value
calcorr,bench_walsh_delivered_pct,100
calcorr,cell_area_um2,325598
calcorr,core_area_um2,5.65466e+06
calcorr,die_area_um2,5.70632e+06
calcorr,excepted_endpoints,4640
calcorr,exceptions,24
calcorr,hold_slack_ns,0.104021
calcorr,max_delays_ns,117.407
calcorr,period_ns,7.407
calcorr,power_mw,154.438
calcorr,setup_slack_ns,0.414274
calcorr,synth_cells,11957
calcorr,timed_endpoints,28120
calcorr,wire_length_um,1.47613e+06
calcorr_150,bench_walsh_delivered_pct,100
calcorr_150,cell_area_um2,329687
calcorr_150,core_area_um2,5.65466e+06
calcorr_150,die_area_um2,5.70632e+06
calcorr_150,excepted_endpoints,4636
calcorr_150,exceptions,24
calcorr_150,hold_slack_ns,0.131819
calcorr_150,max_delays_ns,116.666
calcorr_150,period_ns,6.666
calcorr_150,power_mw,149.911
calcorr_150,setup_slack_ns,0.216203
calcorr_150,synth_cells,12059
calcorr_150,timed_endpoints,28120
calcorr_150,wire_length_um,1.49506e+06
rxquad,bench_walsh_delivered_pct,100
rxquad,cell_area_um2,357139
rxquad,core_area_um2,1.05032e+06
rxquad,die_area_um2,1.06637e+06
rxquad,excepted_endpoints,0
rxquad,exceptions,2
rxquad,hold_slack_ns,0.114047
rxquad,period_ns,7.407
rxquad,power_mw,32.0954
rxquad,setup_slack_ns,0.604122
rxquad,synth_cells,16398
rxquad,timed_endpoints,32050
rxquad,wire_length_um,928529
rxquad_150,bench_walsh_delivered_pct,100
rxquad_150,cell_area_um2,309455
rxquad_150,core_area_um2,1.05032e+06
rxquad_150,die_area_um2,1.06637e+06
rxquad_150,excepted_endpoints,0
rxquad_150,exceptions,2
rxquad_150,hold_slack_ns,0.128923
rxquad_150,period_ns,6.666
rxquad_150,power_mw,30.4065
rxquad_150,setup_slack_ns,0.549262
rxquad_150,synth_cells,14025
rxquad_150,timed_endpoints,27130
rxquad_150,wire_length_um,877734
