name,figure,value
sort_network,bench_facet_cycles,5715
sort_network,bench_sos_extra_clocks,4
sort_network,bench_sos_extra_spread,0
sort_network,cell_area_um2,208083
sort_network,core_area_um2,351518
sort_network,die_area_um2,366316
sort_network,excepted_endpoints,0
sort_network,exceptions,4
sort_network,hold_slack_ns,0.07727
sort_network,period_ns,8.695
sort_network,power_mw,1.50757
sort_network,setup_slack_ns,1.25188
sort_network,synth_cells,12741
sort_network,timed_endpoints,9239
sort_network,wire_length_um,506393
