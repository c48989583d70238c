name,figure,value
waterton_dtm,bench_cycles,50608
waterton_dtm,bench_first_beat_ns,37.5
waterton_dtm,bench_ingress_rate_pct,100
waterton_dtm,bench_line_rate_pct,100
waterton_dtm,bench_lost_ready_cycles,0
waterton_dtm,cell_area_um2,17110.2
waterton_dtm,core_area_um2,61724.8
waterton_dtm,die_area_um2,63908.5
waterton_dtm,excepted_endpoints,12
waterton_dtm,exceptions,16
waterton_dtm,hold_slack_ns,0.005832
waterton_dtm,max_delays_ns,1.25
waterton_dtm,period_ns,1.25
waterton_dtm,power_mw,127.08
waterton_dtm,setup_slack_ns,0.007272
waterton_dtm,synth_cells,113221
waterton_dtm,timed_endpoints,103918
waterton_dtm,wire_length_um,927280
