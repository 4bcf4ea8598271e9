name,figure,value
opp_slice,bench_adversarial_cycles_per_slot,1.171
opp_slice,bench_cycles_per_slot,0.997
opp_slice,bench_readahead_cycles_per_slot,1.002
opp_slice,bench_residue_cycles_per_slot,0.996
opp_slice,bench_traffic_end_ns,12310.1
opp_slice,bench_traffic_start_ns,9529.5
opp_slice,cell_area_um2,12958.2
opp_slice,core_area_um2,51115.7
opp_slice,die_area_um2,53144.1
opp_slice,die_aspect,1.6
opp_slice,excepted_endpoints,396
opp_slice,exceptions,23
opp_slice,hold_slack_ns,-0.013518
opp_slice,max_delays_ns,2.727
opp_slice,period_ns,0.909
opp_slice,power_mw,151.591
opp_slice,setup_slack_ns,-0.094148
opp_slice,synth_cells,78606
opp_slice,timed_endpoints,54135
opp_slice,wire_length_um,1.39763e+06
