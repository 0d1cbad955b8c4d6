name,figure,value
ftc_lane,cell_area_um2,2288.45
ftc_lane,core_area_um2,9563.55
ftc_lane,die_area_um2,9999.31
ftc_lane,excepted_endpoints,0
ftc_lane,exceptions,4
ftc_lane,hold_slack_ns,0.006915
ftc_lane,period_ns,0.8889
ftc_lane,setup_slack_ns,0.005717
ftc_lane,synth_cells,13392
ftc_lane,timed_endpoints,10454
ftc_lane,wire_length_um,117532
