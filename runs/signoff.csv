name,figure,value
link_partition,bench_cycles_per_map,4
link_partition,cell_area_um2,899616
link_partition,core_area_um2,1.7223e+06
link_partition,die_area_um2,1.75576e+06
link_partition,excepted_endpoints,13730
link_partition,exceptions,4
link_partition,hold_slack_ns,0.060712
link_partition,max_delays_ns,17.3
link_partition,period_ns,7.352
link_partition,power_mw,63.5
link_partition,setup_slack_ns,0.492074
link_partition,synth_cells,48172
link_partition,timed_endpoints,42187
link_partition,wire_length_um,2.41524e+06
sesheke_laf,bench_cycles_per_map,4
sesheke_laf,cell_area_um2,308550
sesheke_laf,core_area_um2,8.20586e+06
sesheke_laf,die_area_um2,8.2987e+06
sesheke_laf,excepted_endpoints,5106
sesheke_laf,exceptions,10
sesheke_laf,hold_slack_ns,0.092957
sesheke_laf,max_delays_ns,27.1
sesheke_laf,multicycles,3
sesheke_laf,period_ns,7.352
sesheke_laf,power_mw,262.531
sesheke_laf,setup_slack_ns,0.298745
sesheke_laf,synth_cells,11711
sesheke_laf,timed_endpoints,17504
sesheke_laf,wire_length_um,2.29103e+06
