name,figure,value
fse_subtable,bench_cycles,20767
fse_subtable,bench_lookup_interval,2
fse_subtable,bench_lookup_latency,11
fse_subtable,bench_update_interval,4
fse_subtable,cell_area_um2,1695.23
fse_subtable,core_area_um2,23477.3
fse_subtable,die_area_um2,24144.5
fse_subtable,excepted_endpoints,0
fse_subtable,exceptions,1
fse_subtable,hold_slack_ns,0.010692
fse_subtable,period_ns,0.84
fse_subtable,power_mw,66.7784
fse_subtable,setup_slack_ns,0.000245
fse_subtable,synth_cells,9070
fse_subtable,timed_endpoints,8778
fse_subtable,wire_length_um,234460
