name,figure,value
catalina_infl,bench_first_token_latency_cycles,12
catalina_infl,bench_tokens_per_cycle,0.426
catalina_infl,cell_area_um2,5767.1
catalina_infl,core_area_um2,82519.3
catalina_infl,die_area_um2,85661.6
catalina_infl,excepted_endpoints,7216
catalina_infl,exceptions,14
catalina_infl,hold_slack_ns,0.005014
catalina_infl,max_delays_ns,1
catalina_infl,period_ns,1
catalina_infl,power_mw,166.213
catalina_infl,setup_slack_ns,0.008422
catalina_infl,synth_cells,32702
catalina_infl,timed_endpoints,37873
catalina_infl,wire_length_um,342478
infl_lane,bench_first_token_latency_cycles,12
infl_lane,bench_tokens_per_cycle,0.426
infl_lane,cell_area_um2,3257.32
infl_lane,core_area_um2,13103
infl_lane,die_area_um2,13605.4
infl_lane,excepted_endpoints,0
infl_lane,exceptions,2
infl_lane,hold_slack_ns,0.00408
infl_lane,period_ns,1
infl_lane,power_mw,33.7588
infl_lane,setup_slack_ns,0.002775
infl_lane,synth_cells,24859
infl_lane,timed_endpoints,12656
infl_lane,wire_length_um,182055
