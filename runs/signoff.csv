name,figure,value
rana_dms,bench_blanking_end_ns,192742
rana_dms,bench_blanking_start_ns,38494.6
rana_dms,bench_cycles,34530
rana_dms,bench_full_load_end_ns,265151
rana_dms,bench_full_load_start_ns,12506.1
rana_dms,bench_latency_beyond_four_lines,11
rana_dms,bench_mpixel_per_s,260
rana_dms,cell_area_um2,707329
rana_dms,core_area_um2,3.71698e+06
rana_dms,die_area_um2,3.87416e+06
rana_dms,excepted_endpoints,630
rana_dms,exceptions,14
rana_dms,hold_slack_ns,0.065857
rana_dms,max_delays_ns,7.692
rana_dms,period_ns,7.692
rana_dms,power_mw,76.8071
rana_dms,setup_slack_ns,0.285123
rana_dms,synth_cells,31505
rana_dms,timed_endpoints,38406
rana_dms,wire_length_um,3.37944e+06
rana_dms_4k,bench_blanking_end_ns,211914
rana_dms_4k,bench_blanking_start_ns,41984.4
rana_dms_4k,bench_cycles,34438
rana_dms_4k,bench_full_load_end_ns,291328
rana_dms_4k,bench_full_load_start_ns,13306.1
rana_dms_4k,bench_latency_beyond_four_lines,11
rana_dms_4k,bench_mpixel_per_s,236
rana_dms_4k,cell_area_um2,716868
rana_dms_4k,core_area_um2,5.52266e+06
rana_dms_4k,die_area_um2,5.71322e+06
rana_dms_4k,excepted_endpoints,630
rana_dms_4k,exceptions,14
rana_dms_4k,hold_slack_ns,0.065502
rana_dms_4k,max_delays_ns,8.474
rana_dms_4k,period_ns,8.474
rana_dms_4k,power_mw,75.6624
rana_dms_4k,setup_slack_ns,0.358374
rana_dms_4k,synth_cells,31600
rana_dms_4k,timed_endpoints,38471
rana_dms_4k,wire_length_um,4.79932e+06
rana_dms_eco,bench_blanking_end_ns,192765
rana_dms_eco,bench_blanking_start_ns,38517.7
rana_dms_eco,bench_full_load_end_ns,265212
rana_dms_eco,bench_full_load_start_ns,12566.1
rana_dms_eco,bench_latency_beyond_four_lines,11
rana_dms_eco,bench_mpixel_per_s,260
rana_dms_eco,cell_area_um2,699827
rana_dms_eco,core_area_um2,3.71698e+06
rana_dms_eco,die_area_um2,3.87416e+06
rana_dms_eco,excepted_endpoints,630
rana_dms_eco,exceptions,14
rana_dms_eco,hold_slack_ns,0.06468
rana_dms_eco,max_delays_ns,7.692
rana_dms_eco,period_ns,7.692
rana_dms_eco,power_mw,77.0639
rana_dms_eco,setup_slack_ns,0.218476
rana_dms_eco,synth_cells,31301
rana_dms_eco,timed_endpoints,37873
rana_dms_eco,wire_length_um,3.40765e+06
