name,figure,value
jtf,bench_cycles,92402
jtf,bench_filter_rate,1997
jtf,bench_latency_cycles,21
jtf,cell_area_um2,12914.6
jtf,core_area_um2,188495
jtf,die_area_um2,192265
jtf,excepted_endpoints,37640
jtf,exceptions,15
jtf,hold_slack_ns,0.007023
jtf,max_delays_ns,6.8
jtf,period_ns,0.8
jtf,power_mw,231.258
jtf,setup_slack_ns,0.030761
jtf,synth_cells,64472
jtf,timed_endpoints,91326
jtf,wire_length_um,736044
jtf_eco,bench_cycles,92402
jtf_eco,bench_filter_rate,1997
jtf_eco,bench_latency_cycles,21
jtf_eco,cell_area_um2,13546.8
jtf_eco,core_area_um2,188495
jtf_eco,die_area_um2,192265
jtf_eco,excepted_endpoints,37518
jtf_eco,exceptions,15
jtf_eco,hold_slack_ns,0.001661
jtf_eco,max_delays_ns,6.8
jtf_eco,period_ns,0.8
jtf_eco,power_mw,237.934
jtf_eco,setup_slack_ns,0.016966
jtf_eco,synth_cells,64472
jtf_eco,timed_endpoints,91143
jtf_eco,wire_length_um,742185
