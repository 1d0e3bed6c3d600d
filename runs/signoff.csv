name,figure,value
echo_channel,bench_bist_cycles,5131
echo_channel,bench_echo_latency_cycles,27
echo_channel,bench_shot_drain_cycles,171
echo_channel,cell_area_um2,431040
echo_channel,core_area_um2,1.01637e+06
echo_channel,die_area_um2,1.04733e+06
echo_channel,excepted_endpoints,4908
echo_channel,exceptions,8
echo_channel,hold_slack_ns,0.034111
echo_channel,max_delays_ns,4.5
echo_channel,period_ns,7.272
echo_channel,power_mw,37.0204
echo_channel,setup_slack_ns,0.276433
echo_channel,synth_cells,21095
echo_channel,timed_endpoints,29835
echo_channel,wire_length_um,1.10034e+06
echo_engine,bench_bist_cycles,5131
echo_engine,bench_echo_latency_cycles,27
echo_engine,bench_shot_drain_cycles,171
echo_engine,cell_area_um2,553042
echo_engine,core_area_um2,8.58095e+06
echo_engine,die_area_um2,8.6757e+06
echo_engine,excepted_endpoints,2298
echo_engine,exceptions,15
echo_engine,hold_slack_ns,0.080488
echo_engine,max_delays_ns,25
echo_engine,period_ns,7.272
echo_engine,power_mw,185.569
echo_engine,setup_slack_ns,0.073938
echo_engine,synth_cells,18364
echo_engine,timed_endpoints,36699
echo_engine,wire_length_um,2.47312e+06
