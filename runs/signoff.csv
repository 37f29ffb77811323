name,figure,value
hze_quadrant,bench_lane_occupancy_pct,50
hze_quadrant,bench_lost_timestamps,0
hze_quadrant,cell_area_um2,996957
hze_quadrant,core_area_um2,2.0525e+06
hze_quadrant,die_area_um2,2.07762e+06
hze_quadrant,excepted_endpoints,0
hze_quadrant,exceptions,3
hze_quadrant,hold_slack_ns,0.030741
hze_quadrant,period_ns,7.5
hze_quadrant,power_mw,45.9737
hze_quadrant,setup_slack_ns,0.056732
hze_quadrant,synth_cells,54566
hze_quadrant,timed_endpoints,42644
hze_quadrant,wire_length_um,3.82518e+06
hze_top,bench_lane_occupancy_pct,50
hze_top,bench_lost_timestamps,0
hze_top,cell_area_um2,264870
hze_top,core_area_um2,9.95743e+06
hze_top,die_area_um2,1.00313e+07
hze_top,excepted_endpoints,208
hze_top,exceptions,11
hze_top,hold_slack_ns,0.050945
hze_top,max_delays_ns,7.5
hze_top,period_ns,7.5
hze_top,power_mw,198.062
hze_top,setup_slack_ns,0.074012
hze_top,synth_cells,3731
hze_top,timed_endpoints,8213
hze_top,wire_length_um,2.38307e+06
