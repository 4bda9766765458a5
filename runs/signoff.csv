name,figure,value
pct_bank,bench_cycles,4306
pct_bank,bench_idle_lookup_latency,13
pct_bank,bench_max_lookup_latency,20
pct_bank,bench_throughput_pct,100
pct_bank,cell_area_um2,2722.35
pct_bank,core_area_um2,13877.1
pct_bank,die_area_um2,13877.1
pct_bank,excepted_endpoints,676
pct_bank,exceptions,3
pct_bank,hold_slack_ns,0.009136
pct_bank,max_delays_ns,10.711
pct_bank,period_ns,1.111
pct_bank,power_mw,63.6361
pct_bank,setup_slack_ns,0.030439
pct_bank,synth_cells,14025
pct_bank,timed_endpoints,15368
pct_bank,wire_length_um,219007
