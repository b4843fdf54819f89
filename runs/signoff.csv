name,figure,value
rxquad,bench_walsh_delivered_pct,100
rxquad,cell_area_um2,373627
rxquad,core_area_um2,1.05032e+06
rxquad,die_area_um2,1.06637e+06
rxquad,excepted_endpoints,0
rxquad,exceptions,2
rxquad,hold_slack_ns,0.158768
rxquad,period_ns,7.407
rxquad,power_mw,34.1507
rxquad,setup_slack_ns,0.815771
rxquad,synth_cells,16407
rxquad,timed_endpoints,32006
rxquad,wire_length_um,937760
