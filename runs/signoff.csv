name,figure,value
opp_slice,bench_adversarial_cycles_per_slot,1.01
opp_slice,bench_cycles_per_slot,0.997
opp_slice,bench_residue_cycles_per_slot,0.996
opp_slice,bench_traffic_end_ns,12310.1
opp_slice,bench_traffic_start_ns,9529.5
opp_slice,cell_area_um2,12492.4
opp_slice,core_area_um2,51115.7
opp_slice,die_area_um2,53144.1
opp_slice,die_aspect,1.6
opp_slice,excepted_endpoints,404
opp_slice,exceptions,23
opp_slice,hold_slack_ns,-0.035739
opp_slice,max_delays_ns,2.727
opp_slice,period_ns,0.909
opp_slice,power_mw,149.901
opp_slice,setup_slack_ns,-0.228926
opp_slice,synth_cells,77250
opp_slice,timed_endpoints,54043
opp_slice,wire_length_um,1.3609e+06
