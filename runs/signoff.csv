name,figure,value
infl_lane,bench_first_token_latency_cycles,8
infl_lane,bench_tokens_per_cycle,0.426
infl_lane,cell_area_um2,3269.04
infl_lane,core_area_um2,13103
infl_lane,die_area_um2,13605.4
infl_lane,hold_slack_ns,-0.006431
infl_lane,period_ns,1
infl_lane,power_mw,31.8544
infl_lane,setup_slack_ns,-0.012352
infl_lane,synth_cells,25097
infl_lane,wire_length_um,182480
