name,figure,value
echo_channel,bench_bist_cycles,5131
echo_channel,bench_echo_latency_cycles,27
echo_channel,bench_shot_drain_cycles,171
echo_channel,cell_area_um2,435590
echo_channel,core_area_um2,1.01637e+06
echo_channel,die_area_um2,1.04733e+06
echo_channel,excepted_endpoints,4910
echo_channel,exceptions,6
echo_channel,hold_slack_ns,0.062274
echo_channel,max_delays_ns,4.5
echo_channel,period_ns,7.272
echo_channel,power_mw,36.9779
echo_channel,setup_slack_ns,0.209422
echo_channel,synth_cells,21514
echo_channel,timed_endpoints,33690
echo_channel,wire_length_um,1.12644e+06
echo_engine,bench_bist_cycles,5131
echo_engine,bench_echo_latency_cycles,27
echo_engine,bench_shot_drain_cycles,171
echo_engine,cell_area_um2,548136
echo_engine,core_area_um2,8.58095e+06
echo_engine,die_area_um2,8.6757e+06
echo_engine,excepted_endpoints,2324
echo_engine,exceptions,13
echo_engine,hold_slack_ns,0.083219
echo_engine,max_delays_ns,25
echo_engine,period_ns,7.272
echo_engine,power_mw,181.77
echo_engine,setup_slack_ns,0.162554
echo_engine,synth_cells,18364
echo_engine,timed_endpoints,41944
echo_engine,wire_length_um,2.46565e+06
