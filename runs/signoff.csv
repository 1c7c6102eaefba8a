name,figure,value
leu_tile,bench_cycles,1024
leu_tile,bench_sop_per_cycle,16
leu_tile,cell_area_um2,8729.45
leu_tile,core_area_um2,106952
leu_tile,die_area_um2,109812
leu_tile,excepted_endpoints,780
leu_tile,exceptions,26
leu_tile,hold_slack_ns,0.012471
leu_tile,max_delays_ns,15.68
leu_tile,period_ns,0.68
leu_tile,power_mw,275.663
leu_tile,setup_slack_ns,0.031923
leu_tile,synth_cells,46886
leu_tile,timed_endpoints,42566
leu_tile,wire_length_um,974859
