name,figure,value
waterton_dtm,bench_cycles,12360
waterton_dtm,bench_first_beat_ns,42.5
waterton_dtm,bench_ingress_rate_pct,100
waterton_dtm,bench_line_rate_pct,100
waterton_dtm,cell_area_um2,15750.6
waterton_dtm,core_area_um2,61577.8
waterton_dtm,die_area_um2,63758.9
waterton_dtm,excepted_endpoints,12
waterton_dtm,exceptions,16
waterton_dtm,hold_slack_ns,0.005988
waterton_dtm,max_delays_ns,1.25
waterton_dtm,period_ns,1.25
waterton_dtm,power_mw,123.639
waterton_dtm,setup_slack_ns,0.017535
waterton_dtm,synth_cells,104034
waterton_dtm,timed_endpoints,96218
waterton_dtm,wire_length_um,880421
