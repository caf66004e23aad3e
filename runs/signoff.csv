name,figure,value
rake_carrier,bench_fingers_per_carrier,5
rake_carrier,bench_products_per_cycle,20
rake_carrier,cell_area_um2,1.0814e+06
rake_carrier,core_area_um2,2.11536e+06
rake_carrier,die_area_um2,2.3259e+06
rake_carrier,excepted_endpoints,0
rake_carrier,exceptions,5
rake_carrier,hold_slack_ns,0.054829
rake_carrier,period_ns,6.3578
rake_carrier,power_mw,70.8323
rake_carrier,setup_slack_ns,0
rake_carrier,synth_cells,55955
rake_carrier,timed_endpoints,42473
rake_carrier,wire_length_um,3.77532e+06
rake_top,bench_fingers_per_carrier,5
rake_top,bench_products_per_cycle,80
rake_top,cell_area_um2,445027
rake_top,core_area_um2,4.21087e+06
rake_top,die_area_um2,1.38762e+07
rake_top,excepted_endpoints,3955
rake_top,exceptions,31
rake_top,hold_slack_ns,0.138038
rake_top,max_delays_ns,26.3578
rake_top,period_ns,6.3578
rake_top,power_mw,317.469
rake_top,products_per_finger_cycle,4
rake_top,setup_slack_ns,0.187589
rake_top,synth_cells,18242
rake_top,timed_endpoints,18216
rake_top,wire_length_um,3.41784e+06
