name,figure,value
jtf,bench_cycles,92327
jtf,bench_filter_rate,1997
jtf,bench_latency_cycles,21
jtf,cell_area_um2,14006.6
jtf,core_area_um2,188495
jtf,die_area_um2,192265
jtf,excepted_endpoints,73124
jtf,exceptions,15
jtf,hold_slack_ns,0.007695
jtf,max_delays_ns,6.8
jtf,period_ns,0.8
jtf,power_mw,235.589
jtf,setup_slack_ns,0.022045
jtf,synth_cells,64453
jtf,timed_endpoints,90943
jtf,wire_length_um,711486
