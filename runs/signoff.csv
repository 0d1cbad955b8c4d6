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
ftc_seq,cell_area_um2,10569.7
ftc_seq,core_area_um2,22591.8
ftc_seq,die_area_um2,23259.2
ftc_seq,excepted_endpoints,0
ftc_seq,exceptions,4
ftc_seq,hold_slack_ns,0.002518
ftc_seq,period_ns,0.8889
ftc_seq,setup_slack_ns,0.003719
ftc_seq,synth_cells,70549
ftc_seq,timed_endpoints,64513
ftc_seq,wire_length_um,519477
ftc_top,cell_area_um2,6581.85
ftc_top,core_area_um2,113678
ftc_top,die_area_um2,115229
ftc_top,excepted_endpoints,960
ftc_top,exceptions,14
ftc_top,hold_slack_ns,0.000218
ftc_top,max_delays_ns,2.6667
ftc_top,period_ns,0.8889
ftc_top,setup_slack_ns,0.002156
ftc_top,synth_cells,26549
ftc_top,timed_endpoints,48340
ftc_top,wire_length_um,617862
