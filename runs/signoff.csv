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
pfe,cell_area_um2,7043.35
pfe,core_area_um2,22162.6
pfe,die_area_um2,23554
pfe,excepted_endpoints,8
pfe,exceptions,6
pfe,hold_slack_ns,0.014643
pfe,max_delays_ns,1
pfe,period_ns,1.111
pfe,power_mw,56.1753
pfe,setup_slack_ns,0.121655
pfe,synth_cells,28224
pfe,timed_endpoints,38644
pfe,wire_length_um,385136
pfe_1000,bench_cycles,4122
pfe_1000,bench_fill_line_rate_pct,50
pfe_1000,bench_hit_latency_cycles,5
pfe_1000,bench_hit_line_rate_nofill_pct,50
pfe_1000,bench_hit_line_rate_pct,50
pfe_1000,bench_hit_line_rate_sp2_pct,50
pfe_1000,bench_hit_line_rate_sp3_pct,50
pfe_1000,bench_hit_line_rate_sp4_pct,50
pfe_1000,bench_hit_line_rate_sp5_pct,50
pfe_1000,bench_lookup_rate_pct,100
pfe_1000,cell_area_um2,6940.07
pfe_1000,core_area_um2,22162.6
pfe_1000,die_area_um2,23554
pfe_1000,excepted_endpoints,8
pfe_1000,exceptions,6
pfe_1000,hold_slack_ns,0.015038
pfe_1000,max_delays_ns,1
pfe_1000,period_ns,1
pfe_1000,power_mw,59.0897
pfe_1000,setup_slack_ns,0.062464
pfe_1000,synth_cells,28136
pfe_1000,timed_endpoints,38638
pfe_1000,wire_length_um,393073
pfe_1000_offered,bench_cycles,4127
pfe_1000_offered,bench_fill_line_rate_pct,50
pfe_1000_offered,bench_hit_latency_cycles,5
pfe_1000_offered,bench_hit_line_rate_nofill_pct,50
pfe_1000_offered,bench_hit_line_rate_pct,50
pfe_1000_offered,bench_hit_line_rate_sp2_pct,50
pfe_1000_offered,bench_hit_line_rate_sp3_pct,50
pfe_1000_offered,bench_hit_line_rate_sp4_pct,50
pfe_1000_offered,bench_hit_line_rate_sp5_pct,50
pfe_1000_offered,bench_lookup_rate_pct,100
pfe_1000_offered,cell_area_um2,6940.07
pfe_1000_offered,core_area_um2,22162.6
pfe_1000_offered,die_area_um2,23554
pfe_1000_offered,excepted_endpoints,8
pfe_1000_offered,exceptions,6
pfe_1000_offered,hold_slack_ns,0.014941
pfe_1000_offered,max_delays_ns,1
pfe_1000_offered,period_ns,1
pfe_1000_offered,power_mw,59.0052
pfe_1000_offered,setup_slack_ns,0.060899
pfe_1000_offered,synth_cells,28046
pfe_1000_offered,timed_endpoints,38642
pfe_1000_offered,wire_length_um,393367
pfe_1000_status,bench_cycles,4127
pfe_1000_status,bench_fill_line_rate_pct,50
pfe_1000_status,bench_hit_latency_cycles,5
pfe_1000_status,bench_hit_line_rate_nofill_pct,50
pfe_1000_status,bench_hit_line_rate_pct,50
pfe_1000_status,bench_hit_line_rate_sp2_pct,50
pfe_1000_status,bench_hit_line_rate_sp3_pct,50
pfe_1000_status,bench_hit_line_rate_sp4_pct,50
pfe_1000_status,bench_hit_line_rate_sp5_pct,50
pfe_1000_status,bench_lookup_rate_pct,100
pfe_1000_status,cell_area_um2,6940.07
pfe_1000_status,core_area_um2,22162.6
pfe_1000_status,die_area_um2,23554
pfe_1000_status,excepted_endpoints,8
pfe_1000_status,exceptions,6
pfe_1000_status,hold_slack_ns,0.015038
pfe_1000_status,max_delays_ns,1
pfe_1000_status,period_ns,1
pfe_1000_status,power_mw,59.0906
pfe_1000_status,setup_slack_ns,0.061336
pfe_1000_status,synth_cells,28092
pfe_1000_status,timed_endpoints,38640
pfe_1000_status,wire_length_um,393273
pfe_offered,bench_cycles,4127
pfe_offered,bench_fill_line_rate_pct,50
pfe_offered,bench_hit_latency_cycles,5
pfe_offered,bench_hit_line_rate_nofill_pct,50
pfe_offered,bench_hit_line_rate_pct,50
pfe_offered,bench_hit_line_rate_sp2_pct,50
pfe_offered,bench_hit_line_rate_sp3_pct,50
pfe_offered,bench_hit_line_rate_sp4_pct,50
pfe_offered,bench_hit_line_rate_sp5_pct,50
pfe_offered,bench_lookup_rate_pct,100
pfe_offered,cell_area_um2,7043.35
pfe_offered,core_area_um2,22162.6
pfe_offered,die_area_um2,23554
pfe_offered,excepted_endpoints,8
pfe_offered,exceptions,6
pfe_offered,hold_slack_ns,0.014642
pfe_offered,max_delays_ns,1
pfe_offered,period_ns,1.111
pfe_offered,power_mw,56.095
pfe_offered,setup_slack_ns,0.120061
pfe_offered,synth_cells,28288
pfe_offered,timed_endpoints,38648
pfe_offered,wire_length_um,385475
pfe_status,bench_cycles,4127
pfe_status,bench_fill_line_rate_pct,50
pfe_status,bench_hit_latency_cycles,5
pfe_status,bench_hit_line_rate_nofill_pct,50
pfe_status,bench_hit_line_rate_pct,50
pfe_status,bench_hit_line_rate_sp2_pct,50
pfe_status,bench_hit_line_rate_sp3_pct,50
pfe_status,bench_hit_line_rate_sp4_pct,50
pfe_status,bench_hit_line_rate_sp5_pct,50
pfe_status,bench_lookup_rate_pct,100
pfe_status,cell_area_um2,7043.35
pfe_status,core_area_um2,22162.6
pfe_status,die_area_um2,23554
pfe_status,excepted_endpoints,8
pfe_status,exceptions,6
pfe_status,hold_slack_ns,0.014251
pfe_status,max_delays_ns,1
pfe_status,period_ns,1.111
pfe_status,power_mw,56.1759
pfe_status,setup_slack_ns,0.12165
pfe_status,synth_cells,28300
pfe_status,timed_endpoints,38646
pfe_status,wire_length_um,385355
