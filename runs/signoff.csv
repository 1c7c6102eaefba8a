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
leu_tile_1600,bench_cycles,1024
leu_tile_1600,bench_sop_per_cycle,16
leu_tile_1600,cell_area_um2,8984.47
leu_tile_1600,core_area_um2,106952
leu_tile_1600,die_area_um2,109812
leu_tile_1600,excepted_endpoints,788
leu_tile_1600,exceptions,26
leu_tile_1600,hold_slack_ns,0.010616
leu_tile_1600,max_delays_ns,15.625
leu_tile_1600,period_ns,0.625
leu_tile_1600,power_mw,301.159
leu_tile_1600,setup_slack_ns,0.011889
leu_tile_1600,synth_cells,46933
leu_tile_1600,timed_endpoints,42574
leu_tile_1600,wire_length_um,1.06454e+06
leu_tile_eco1,bench_cycles,1024
leu_tile_eco1,bench_sop_per_cycle,16
leu_tile_eco1,cell_area_um2,8745.01
leu_tile_eco1,core_area_um2,106952
leu_tile_eco1,die_area_um2,109812
leu_tile_eco1,excepted_endpoints,790
leu_tile_eco1,exceptions,26
leu_tile_eco1,hold_slack_ns,0.012471
leu_tile_eco1,max_delays_ns,15.68
leu_tile_eco1,period_ns,0.68
leu_tile_eco1,power_mw,275.677
leu_tile_eco1,setup_slack_ns,0.019103
leu_tile_eco1,synth_cells,46852
leu_tile_eco1,timed_endpoints,42575
leu_tile_eco1,wire_length_um,976956
