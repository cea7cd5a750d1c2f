name,figure,value
gaillardia_rtr,bench_cycles,1210
gaillardia_rtr,bench_flits_per_kcycle,1000
gaillardia_rtr,bench_latency_cycles,8
gaillardia_rtr,cell_area_um2,13014
gaillardia_rtr,core_area_um2,24777.9
gaillardia_rtr,die_area_um2,26156.6
gaillardia_rtr,excepted_endpoints,20
gaillardia_rtr,exceptions,6
gaillardia_rtr,hold_slack_ns,0.000115
gaillardia_rtr,max_delays_ns,1.25
gaillardia_rtr,period_ns,1.25
gaillardia_rtr,setup_slack_ns,0.019371
gaillardia_rtr,synth_cells,71882
gaillardia_rtr,timed_endpoints,44990
gaillardia_rtr,wire_length_um,810655
