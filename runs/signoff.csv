name,figure,value
anchovy_arc,bench_cycles,35560
anchovy_arc,bench_ranging_latency_cycles,6
anchovy_arc,bench_samples_per_cycle,4
anchovy_arc,block_power_mw,62.2149
anchovy_arc,cell_area_um2,7593.12
anchovy_arc,core_area_um2,32528.6
anchovy_arc,die_area_um2,33355.3
anchovy_arc,excepted_endpoints,0
anchovy_arc,exceptions,2
anchovy_arc,hold_slack_ns,0.000564
anchovy_arc,period_ns,0.889
anchovy_arc,power_mw,121.015
anchovy_arc,setup_slack_ns,0.010022
anchovy_arc,synth_cells,51277
anchovy_arc,timed_endpoints,29616
anchovy_arc,wire_length_um,376008
