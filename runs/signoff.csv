name,figure,value
pfe,bench_cycles,4122
pfe,bench_fill_line_rate_pct,50
pfe,bench_hit_latency_cycles,5
pfe,bench_hit_line_rate_nofill_pct,50
pfe,bench_hit_line_rate_pct,50
pfe,bench_hit_line_rate_sp2_pct,50
pfe,bench_hit_line_rate_sp3_pct,50
pfe,bench_hit_line_rate_sp4_pct,50
pfe,bench_hit_line_rate_sp5_pct,50
pfe,bench_lookup_rate_pct,100
pfe,cell_area_um2,6163.46
pfe,core_area_um2,22162.6
pfe,die_area_um2,23554
pfe,excepted_endpoints,8
pfe,exceptions,6
pfe,hold_slack_ns,0.015022
pfe,max_delays_ns,1
pfe,period_ns,1.111
pfe,power_mw,54.8337
pfe,setup_slack_ns,0.075839
pfe,synth_cells,26178
pfe,timed_endpoints,36704
pfe,wire_length_um,343749
