name,figure,value
entcoder,cell_area_um2,4801.51
entcoder,core_area_um2,7666.92
entcoder,die_area_um2,8045.91
entcoder,excepted_endpoints,434
entcoder,exceptions,5
entcoder,hold_slack_ns,0.014249
entcoder,max_delays_ns,0.69
entcoder,period_ns,0.69
entcoder,power_mw,21.5184
entcoder,setup_slack_ns,0.004015
entcoder,synth_cells,35514
entcoder,timed_endpoints,12220
entcoder,wire_length_um,127256
