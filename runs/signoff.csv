name,figure,value
gentian_ec,bench_solve_cycles,2306
gentian_ec,bench_tile_cycles,8704
gentian_ec,cell_area_um2,989547
gentian_ec,core_area_um2,4.6572e+06
gentian_ec,die_area_um2,4.75319e+06
gentian_ec,excepted_endpoints,3376
gentian_ec,exceptions,15
gentian_ec,hold_slack_ns,0.08572
gentian_ec,max_delays_ns,8
gentian_ec,period_ns,8.333
gentian_ec,power_mw,98.5861
gentian_ec,setup_slack_ns,0.271004
gentian_ec,synth_cells,37553
gentian_ec,timed_endpoints,61120
gentian_ec,wire_length_um,4.73825e+06
