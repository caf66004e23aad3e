name,figure,value
rake_carrier,bench_fingers_per_carrier,5
rake_carrier,bench_products_per_cycle,20
rake_carrier,cell_area_um2,1.09836e+06
rake_carrier,core_area_um2,2.13793e+06
rake_carrier,die_area_um2,2.34853e+06
rake_carrier,excepted_endpoints,0
rake_carrier,exceptions,5
rake_carrier,hold_slack_ns,0.028865
rake_carrier,period_ns,6.3578
rake_carrier,power_mw,71.8072
rake_carrier,setup_slack_ns,0
rake_carrier,synth_cells,57176
rake_carrier,timed_endpoints,43108
rake_carrier,wire_length_um,3.87159e+06
rake_top,bench_fingers_per_carrier,5
rake_top,bench_products_per_cycle,80
rake_top,cell_area_um2,453185
rake_top,core_area_um2,4.13531e+06
rake_top,die_area_um2,1.38543e+07
rake_top,excepted_endpoints,4023
rake_top,exceptions,31
rake_top,hold_slack_ns,0.138859
rake_top,max_delays_ns,26.3578
rake_top,period_ns,6.3578
rake_top,power_mw,322.739
rake_top,products_per_finger_cycle,4
rake_top,setup_slack_ns,0.04197
rake_top,synth_cells,18696
rake_top,timed_endpoints,18556
rake_top,wire_length_um,3.4297e+06
