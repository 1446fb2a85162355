name,figure,value
gentian_ec,bench_solve_cycles,2306
gentian_ec,bench_tile_cycles,8704
gentian_ec,cell_area_um2,938235
gentian_ec,core_area_um2,4.6572e+06
gentian_ec,die_area_um2,4.75319e+06
gentian_ec,excepted_endpoints,3376
gentian_ec,exceptions,15
gentian_ec,hold_slack_ns,0.120809
gentian_ec,max_delays_ns,8
gentian_ec,period_ns,8.333
gentian_ec,power_mw,116.834
gentian_ec,setup_slack_ns,0.510241
gentian_ec,synth_cells,42999
gentian_ec,timed_endpoints,60985
gentian_ec,wire_length_um,4.71429e+06
