name,figure,value
placid_rip,bench_facet_cycles,5715
placid_rip,bench_sos_extra_clocks,4
placid_rip,bench_sos_extra_spread,0
placid_rip,cell_area_um2,472482
placid_rip,core_area_um2,3.79186e+06
placid_rip,die_area_um2,7.0119e+06
placid_rip,excepted_endpoints,598
placid_rip,exceptions,23
placid_rip,hold_slack_ns,0.060748
placid_rip,max_delays_ns,8
placid_rip,period_ns,8.695
placid_rip,power_mw,32.9514
placid_rip,setup_slack_ns,0.176642
placid_rip,sos_extra_clocks_across_runs,0
placid_rip,synth_cells,19797
placid_rip,timed_endpoints,21894
placid_rip,wire_length_um,1.75235e+06
placid_rip_eco,bench_facet_cycles,5718
placid_rip_eco,bench_sos_extra_clocks,4
placid_rip_eco,bench_sos_extra_spread,0
placid_rip_eco,cell_area_um2,472482
placid_rip_eco,core_area_um2,3.79186e+06
placid_rip_eco,die_area_um2,7.0119e+06
placid_rip_eco,excepted_endpoints,598
placid_rip_eco,exceptions,23
placid_rip_eco,hold_slack_ns,0.050422
placid_rip_eco,max_delays_ns,8
placid_rip_eco,period_ns,8.695
placid_rip_eco,power_mw,32.828
placid_rip_eco,setup_slack_ns,0.182448
placid_rip_eco,sos_extra_clocks_across_runs,0
placid_rip_eco,synth_cells,20169
placid_rip_eco,timed_endpoints,21934
placid_rip_eco,wire_length_um,1.7798e+06
sort_network,bench_facet_cycles,5715
sort_network,bench_sos_extra_clocks,4
sort_network,bench_sos_extra_spread,0
sort_network,cell_area_um2,208767
sort_network,core_area_um2,364912
sort_network,die_area_um2,379986
sort_network,excepted_endpoints,0
sort_network,exceptions,4
sort_network,hold_slack_ns,0.086509
sort_network,period_ns,8.695
sort_network,power_mw,1.47274
sort_network,setup_slack_ns,1.39732
sort_network,synth_cells,12741
sort_network,timed_endpoints,9239
sort_network,wire_length_um,500334
