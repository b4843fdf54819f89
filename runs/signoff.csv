name,figure,value
calcorr,bench_walsh_delivered_pct,100
calcorr,cell_area_um2,337727
calcorr,core_area_um2,5.65466e+06
calcorr,die_area_um2,5.70632e+06
calcorr,excepted_endpoints,4644
calcorr,exceptions,24
calcorr,hold_slack_ns,0.147147
calcorr,max_delays_ns,117.407
calcorr,period_ns,7.407
calcorr,power_mw,162.951
calcorr,setup_slack_ns,0.69229
calcorr,synth_cells,11957
calcorr,timed_endpoints,28120
calcorr,wire_length_um,1.47922e+06
rxquad,bench_walsh_delivered_pct,100
rxquad,cell_area_um2,374420
rxquad,core_area_um2,1.05032e+06
rxquad,die_area_um2,1.06637e+06
rxquad,excepted_endpoints,0
rxquad,exceptions,2
rxquad,hold_slack_ns,0.158598
rxquad,period_ns,7.407
rxquad,power_mw,34.2036
rxquad,setup_slack_ns,0.63947
rxquad,synth_cells,16398
rxquad,timed_endpoints,32050
rxquad,wire_length_um,958004
