name,figure,value
echo_channel,bench_bist_cycles,5131
echo_channel,bench_echo_latency_cycles,27
echo_channel,bench_shot_drain_cycles,171
echo_channel,cell_area_um2,454306
echo_channel,core_area_um2,1.01637e+06
echo_channel,die_area_um2,1.04733e+06
echo_channel,excepted_endpoints,5012
echo_channel,exceptions,6
echo_channel,hold_slack_ns,0.072217
echo_channel,max_delays_ns,4.5
echo_channel,period_ns,7.272
echo_channel,power_mw,37.9968
echo_channel,setup_slack_ns,0.175927
echo_channel,synth_cells,21994
echo_channel,timed_endpoints,34583
echo_channel,wire_length_um,1.14623e+06
echo_engine,bench_bist_cycles,5131
echo_engine,bench_echo_latency_cycles,27
echo_engine,bench_shot_drain_cycles,171
echo_engine,cell_area_um2,559015
echo_engine,core_area_um2,8.58095e+06
echo_engine,die_area_um2,8.6757e+06
echo_engine,excepted_endpoints,2454
echo_engine,exceptions,13
echo_engine,hold_slack_ns,0.081088
echo_engine,max_delays_ns,25
echo_engine,period_ns,7.272
echo_engine,power_mw,187.225
echo_engine,setup_slack_ns,0.277601
echo_engine,synth_cells,18803
echo_engine,timed_endpoints,42846
echo_engine,wire_length_um,2.51057e+06
