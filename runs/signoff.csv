name,figure,value
link_partition,bench_cycles_per_map,4
link_partition,cell_area_um2,803186
link_partition,core_area_um2,1.52284e+06
link_partition,die_area_um2,1.5569e+06
link_partition,excepted_endpoints,13350
link_partition,exceptions,4
link_partition,hold_slack_ns,0.072241
link_partition,max_delays_ns,17.3
link_partition,period_ns,7.352
link_partition,power_mw,61.8062
link_partition,setup_slack_ns,0.244846
link_partition,synth_cells,31662
link_partition,timed_endpoints,41037
link_partition,wire_length_um,2.16109e+06
sesheke_laf,bench_cycles_per_map,4
sesheke_laf,cell_area_um2,275674
sesheke_laf,core_area_um2,7.29685e+06
sesheke_laf,die_area_um2,7.38651e+06
sesheke_laf,excepted_endpoints,5102
sesheke_laf,exceptions,10
sesheke_laf,hold_slack_ns,0.070354
sesheke_laf,max_delays_ns,27.1
sesheke_laf,multicycles,3
sesheke_laf,period_ns,7.352
sesheke_laf,power_mw,255.733
sesheke_laf,setup_slack_ns,0.301937
sesheke_laf,synth_cells,7599
sesheke_laf,timed_endpoints,17502
sesheke_laf,wire_length_um,1.96011e+06
