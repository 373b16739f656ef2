name,figure,value
hornet_hex,bench_band_latency_cycles,4
hornet_hex,bench_bucket_rate_pct,100
hornet_hex,bench_cull_rate_pct,99
hornet_hex,bench_descent_rate_pct,100
hornet_hex,bench_out_rate_pct,100
hornet_hex,cell_area_um2,1.04576e+06
hornet_hex,core_area_um2,3.69259e+06
hornet_hex,die_area_um2,3.77806e+06
hornet_hex,excepted_endpoints,232
hornet_hex,exceptions,18
hornet_hex,hold_slack_ns,0.016431
hornet_hex,max_delays_ns,57.5
hornet_hex,period_ns,7.5
hornet_hex,power_mw,69.6596
hornet_hex,setup_slack_ns,-1.25828
hornet_hex,synth_cells,52070
hornet_hex,timed_endpoints,33555
hornet_hex,wire_length_um,4.18406e+06
