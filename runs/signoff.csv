name,figure,value
rsse_tile,bench_cycles,4513
rsse_tile,bench_symbols_per_cycle,6
rsse_tile,cell_area_um2,2937.46
rsse_tile,core_area_um2,4545.17
rsse_tile,die_area_um2,4843.77
rsse_tile,excepted_endpoints,0
rsse_tile,exceptions,3
rsse_tile,hold_slack_ns,0.007585
rsse_tile,period_ns,1.0667
rsse_tile,power_mw,6.98821
rsse_tile,setup_slack_ns,0.003494
rsse_tile,synth_cells,21125
rsse_tile,timed_endpoints,5040
rsse_tile,wire_length_um,99969.9
rsse_top,bench_cycles,4513
rsse_top,bench_symbols_per_cycle,6
rsse_top,cell_area_um2,6368.25
rsse_top,core_area_um2,60468.5
rsse_top,die_area_um2,60468.5
rsse_top,excepted_endpoints,1480
rsse_top,exceptions,10
rsse_top,hold_slack_ns,0.00344
rsse_top,max_delays_ns,11.0667
rsse_top,period_ns,1.0667
rsse_top,power_mw,140.833
rsse_top,setup_slack_ns,0.018455
rsse_top,synth_cells,41899
rsse_top,timed_endpoints,25780
rsse_top,wire_length_um,475076
