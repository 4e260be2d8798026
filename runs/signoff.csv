name,figure,value
ips,bench_latency_cycles,16
ips,bench_publish_cycles,1
ips,bench_traffic_from_ns,6557
ips,bench_traffic_to_ns,11792
ips,bench_update_cycles,17
ips,cell_area_um2,18730.8
ips,core_area_um2,72944.8
ips,die_area_um2,74148.6
ips,excepted_endpoints,156
ips,exceptions,18
ips,hold_slack_ns,0.00778
ips,max_delays_ns,0.853
ips,period_ns,0.853
ips,power_mw,104.997
ips,setup_slack_ns,0.023614
ips,synth_cells,85992
ips,timed_endpoints,131516
ips,wire_length_um,1.11976e+06
ips_eco,bench_latency_cycles,16
ips_eco,bench_publish_cycles,1
ips_eco,bench_traffic_from_ns,6557
ips_eco,bench_traffic_to_ns,11792
ips_eco,bench_update_cycles,17
ips_eco,cell_area_um2,18745.9
ips_eco,core_area_um2,72944.8
ips_eco,die_area_um2,74148.6
ips_eco,excepted_endpoints,156
ips_eco,exceptions,18
ips_eco,hold_slack_ns,0.010176
ips_eco,max_delays_ns,0.853
ips_eco,period_ns,0.853
ips_eco,power_mw,104.974
ips_eco,setup_slack_ns,0.024086
ips_eco,synth_cells,85992
ips_eco,timed_endpoints,131516
ips_eco,wire_length_um,1.11997e+06
