name,figure,value
gentian_ec,bench_solve_cycles,2306
gentian_ec,bench_tile_cycles,8704
gentian_ec,cell_area_um2,992466
gentian_ec,core_area_um2,4.6572e+06
gentian_ec,die_area_um2,4.75319e+06
gentian_ec,excepted_endpoints,3382
gentian_ec,exceptions,15
gentian_ec,hold_slack_ns,0.112035
gentian_ec,max_delays_ns,8
gentian_ec,period_ns,8.333
gentian_ec,power_mw,97.9273
gentian_ec,setup_slack_ns,0.617132
gentian_ec,synth_cells,37603
gentian_ec,timed_endpoints,61129
gentian_ec,wire_length_um,4.5898e+06
