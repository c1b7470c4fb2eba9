name,figure,value
swd_part,bench_window_cycles,2796
swd_part,cell_area_um2,12911.6
swd_part,core_area_um2,32567.3
swd_part,die_area_um2,32567.3
swd_part,excepted_endpoints,0
swd_part,exceptions,2
swd_part,hold_slack_ns,0.009202
swd_part,period_ns,1.111
swd_part,power_mw,90.7274
swd_part,setup_slack_ns,0.056421
swd_part,synth_cells,78049
swd_part,timed_endpoints,53548
swd_part,wire_length_um,806021
swd_top,bench_window_cycles,2796
swd_top,cell_area_um2,2962.39
swd_top,core_area_um2,175733
swd_top,die_area_um2,175733
swd_top,excepted_endpoints,660
swd_top,exceptions,9
swd_top,hold_slack_ns,0.010326
swd_top,max_delays_ns,1.111
swd_top,period_ns,1.111
swd_top,power_mw,418.204
swd_top,setup_slack_ns,0.141595
swd_top,synth_cells,11861
swd_top,timed_endpoints,24672
swd_top,wire_length_um,239090
