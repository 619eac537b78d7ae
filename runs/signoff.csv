name,figure,value
kilrush_prc,bench_core_min_phase_ns,4
kilrush_prc,bench_lanes,3
kilrush_prc,bench_line_cycles,359.96
kilrush_prc,bench_short_reset_restart_osc_cycles,7.04
kilrush_prc,bench_switch_osc_cycles,3.722
kilrush_prc,cell_area_um2,3.07735e+06
kilrush_prc,core_area_um2,5.51586e+06
kilrush_prc,die_area_um2,5.62214e+06
kilrush_prc,excepted_endpoints,11812
kilrush_prc,exceptions,36
kilrush_prc,hold_slack_ns,0.03931
kilrush_prc,lane_cycles_per_line,1079.88
kilrush_prc,max_delays_ns,8
kilrush_prc,period_ns,8
kilrush_prc,power_mw,91.6132
kilrush_prc,setup_slack_ns,0.105688
kilrush_prc,synth_cells,81488
kilrush_prc,timed_endpoints,195340
kilrush_prc,wire_length_um,1.12231e+07
