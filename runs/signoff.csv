name,figure,value
fse_engine,bench_cycles,20803
fse_engine,bench_lookup_interval,2
fse_engine,bench_lookup_latency,11
fse_engine,bench_update_interval,4
fse_engine,cell_area_um2,6734.15
fse_engine,core_area_um2,135002
fse_engine,die_area_um2,136256
fse_engine,excepted_endpoints,922
fse_engine,exceptions,19
fse_engine,hold_slack_ns,0.00232
fse_engine,max_delays_ns,10.84
fse_engine,period_ns,0.84
fse_engine,power_mw,343.169
fse_engine,setup_slack_ns,0.003045
fse_engine,synth_cells,42332
fse_engine,timed_endpoints,29531
fse_engine,wire_length_um,398040
fse_subtable,bench_cycles,20803
fse_subtable,bench_lookup_interval,2
fse_subtable,bench_lookup_latency,11
fse_subtable,bench_update_interval,4
fse_subtable,cell_area_um2,1688.86
fse_subtable,core_area_um2,23477.3
fse_subtable,die_area_um2,24144.5
fse_subtable,excepted_endpoints,0
fse_subtable,exceptions,1
fse_subtable,hold_slack_ns,0.018038
fse_subtable,period_ns,0.84
fse_subtable,power_mw,66.6006
fse_subtable,setup_slack_ns,0.003242
fse_subtable,synth_cells,9070
fse_subtable,timed_endpoints,8778
fse_subtable,wire_length_um,227398
