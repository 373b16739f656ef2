name,figure,value
hornet_hex,bench_band_latency_cycles,4
hornet_hex,bench_bucket_rate_pct,100
hornet_hex,bench_cull_rate_pct,99
hornet_hex,bench_descent_rate_pct,100
hornet_hex,bench_out_rate_pct,100
hornet_hex,cell_area_um2,1.06858e+06
hornet_hex,core_area_um2,3.69259e+06
hornet_hex,die_area_um2,3.76316e+06
hornet_hex,die_aspect,1.50017
hornet_hex,excepted_endpoints,232
hornet_hex,exceptions,18
hornet_hex,hold_slack_ns,0.052297
hornet_hex,max_delays_ns,57.5
hornet_hex,period_ns,7.5
hornet_hex,power_mw,69.297
hornet_hex,setup_slack_ns,0.147754
hornet_hex,synth_cells,52014
hornet_hex,timed_endpoints,33560
hornet_hex,wire_length_um,3.99007e+06
hornet_hex_eco,bench_band_latency_cycles,4
hornet_hex_eco,bench_bucket_rate_pct,100
hornet_hex_eco,bench_cull_rate_pct,99
hornet_hex_eco,bench_descent_rate_pct,100
hornet_hex_eco,bench_out_rate_pct,100
hornet_hex_eco,cell_area_um2,1.0686e+06
hornet_hex_eco,core_area_um2,3.69259e+06
hornet_hex_eco,die_area_um2,3.76316e+06
hornet_hex_eco,die_aspect,1.50017
hornet_hex_eco,eco_changed_pct,0.00302691
hornet_hex_eco,excepted_endpoints,232
hornet_hex_eco,exceptions,18
hornet_hex_eco,hold_slack_ns,0.052286
hornet_hex_eco,max_delays_ns,57.2
hornet_hex_eco,period_ns,7.2
hornet_hex_eco,power_mw,72.1501
hornet_hex_eco,setup_slack_ns,0.195505
hornet_hex_eco,synth_cells,52014
hornet_hex_eco,timed_endpoints,33560
hornet_hex_eco,wire_length_um,3.99014e+06
