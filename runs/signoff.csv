name,figure,value
rake_carrier,bench_fingers_per_carrier,5
rake_carrier,bench_products_per_cycle,20
rake_carrier,cell_area_um2,1.04923e+06
rake_carrier,core_area_um2,2.06459e+06
rake_carrier,die_area_um2,2.27496e+06
rake_carrier,excepted_endpoints,0
rake_carrier,exceptions,5
rake_carrier,hold_slack_ns,0.042485
rake_carrier,period_ns,6.3578
rake_carrier,power_mw,68.9353
rake_carrier,setup_slack_ns,0
rake_carrier,synth_cells,53846
rake_carrier,timed_endpoints,41558
rake_carrier,wire_length_um,3.74848e+06
rake_top,bench_fingers_per_carrier,5
rake_top,bench_products_per_cycle,80
rake_top,cell_area_um2,465265
rake_top,core_area_um2,4.16485e+06
rake_top,die_area_um2,1.36226e+07
rake_top,excepted_endpoints,4301
rake_top,exceptions,29
rake_top,hold_slack_ns,0.114391
rake_top,max_delays_ns,26.3578
rake_top,period_ns,6.3578
rake_top,power_mw,312.347
rake_top,products_per_finger_cycle,4
rake_top,setup_slack_ns,0.404035
rake_top,synth_cells,19401
rake_top,timed_endpoints,20615
rake_top,wire_length_um,3.17839e+06
