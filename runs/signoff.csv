name,figure,value
calcorr,bench_walsh_delivered_pct,100
calcorr,cell_area_um2,336910
calcorr,core_area_um2,5.65466e+06
calcorr,die_area_um2,5.70632e+06
calcorr,excepted_endpoints,4688
calcorr,exceptions,24
calcorr,hold_slack_ns,0.136274
calcorr,max_delays_ns,117.407
calcorr,period_ns,7.407
calcorr,power_mw,114.82
calcorr,setup_slack_ns,0.295682
calcorr,synth_cells,10593
calcorr,timed_endpoints,28468
calcorr,wire_length_um,1.50919e+06
calcorr_150,bench_walsh_delivered_pct,100
calcorr_150,cell_area_um2,333362
calcorr_150,core_area_um2,5.65466e+06
calcorr_150,die_area_um2,5.70632e+06
calcorr_150,excepted_endpoints,4700
calcorr_150,exceptions,24
calcorr_150,hold_slack_ns,0.14009
calcorr_150,max_delays_ns,116.666
calcorr_150,period_ns,6.666
calcorr_150,power_mw,108.237
calcorr_150,setup_slack_ns,0.348494
calcorr_150,synth_cells,10562
calcorr_150,timed_endpoints,28468
calcorr_150,wire_length_um,1.52239e+06
rxquad,bench_walsh_delivered_pct,100
rxquad,cell_area_um2,374008
rxquad,core_area_um2,1.05032e+06
rxquad,die_area_um2,1.06637e+06
rxquad,excepted_endpoints,0
rxquad,exceptions,2
rxquad,hold_slack_ns,0.146704
rxquad,period_ns,7.407
rxquad,power_mw,23.7438
rxquad,setup_slack_ns,0.52096
rxquad,synth_cells,16609
rxquad,timed_endpoints,32812
rxquad,wire_length_um,1.00655e+06
rxquad_150,bench_walsh_delivered_pct,100
rxquad_150,cell_area_um2,314695
rxquad_150,core_area_um2,1.05032e+06
rxquad_150,die_area_um2,1.06637e+06
rxquad_150,excepted_endpoints,0
rxquad_150,exceptions,2
rxquad_150,hold_slack_ns,0.152521
rxquad_150,period_ns,6.666
rxquad_150,power_mw,21.7145
rxquad_150,setup_slack_ns,0.037205
rxquad_150,synth_cells,14195
rxquad_150,timed_endpoints,27732
rxquad_150,wire_length_um,872218
