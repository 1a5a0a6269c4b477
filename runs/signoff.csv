name,figure,value
haarlem_alf,bench_ctu_cycles,9496
haarlem_alf,cell_area_um2,8694.77
haarlem_alf,core_area_um2,39424.3
haarlem_alf,die_area_um2,41262.6
haarlem_alf,excepted_endpoints,12
haarlem_alf,exceptions,5
haarlem_alf,hold_slack_ns,0.004803
haarlem_alf,max_delays_ns,9.079
haarlem_alf,period_ns,0.943
haarlem_alf,power_mw,72.7427
haarlem_alf,setup_slack_ns,0.050769
haarlem_alf,synth_cells,40350
haarlem_alf,timed_endpoints,46697
haarlem_alf,wire_length_um,647773
haarlem_alf-8k60,bench_ctu_cycles,9496
haarlem_alf-8k60,cell_area_um2,8814.18
haarlem_alf-8k60,core_area_um2,39424.3
haarlem_alf-8k60,die_area_um2,41262.6
haarlem_alf-8k60,excepted_endpoints,12
haarlem_alf-8k60,exceptions,5
haarlem_alf-8k60,hold_slack_ns,0.007495
haarlem_alf-8k60,max_delays_ns,8.815
haarlem_alf-8k60,period_ns,0.855
haarlem_alf-8k60,power_mw,80.1144
haarlem_alf-8k60,setup_slack_ns,0.050997
haarlem_alf-8k60,synth_cells,39717
haarlem_alf-8k60,timed_endpoints,47319
haarlem_alf-8k60,wire_length_um,644872
haarlem_alf-8k60-base,bench_ctu_cycles,9496
haarlem_alf-8k60-base,cell_area_um2,8903.39
haarlem_alf-8k60-base,core_area_um2,39424.3
haarlem_alf-8k60-base,die_area_um2,41262.6
haarlem_alf-8k60-base,excepted_endpoints,12
haarlem_alf-8k60-base,exceptions,5
haarlem_alf-8k60-base,hold_slack_ns,0.006038
haarlem_alf-8k60-base,max_delays_ns,8.815
haarlem_alf-8k60-base,period_ns,0.855
haarlem_alf-8k60-base,power_mw,80.2866
haarlem_alf-8k60-base,setup_slack_ns,0.022305
haarlem_alf-8k60-base,synth_cells,39819
haarlem_alf-8k60-base,timed_endpoints,47379
haarlem_alf-8k60-base,wire_length_um,648384
haarlem_alf-8k60-metal,bench_ctu_cycles,9496
haarlem_alf-8k60-metal,cell_area_um2,8903.39
haarlem_alf-8k60-metal,core_area_um2,39424.3
haarlem_alf-8k60-metal,die_area_um2,41262.6
haarlem_alf-8k60-metal,excepted_endpoints,12
haarlem_alf-8k60-metal,exceptions,5
haarlem_alf-8k60-metal,hold_slack_ns,0.006038
haarlem_alf-8k60-metal,max_delays_ns,8.815
haarlem_alf-8k60-metal,period_ns,0.855
haarlem_alf-8k60-metal,power_mw,80.2871
haarlem_alf-8k60-metal,setup_slack_ns,0.022188
haarlem_alf-8k60-metal,synth_cells,39857
haarlem_alf-8k60-metal,timed_endpoints,47381
haarlem_alf-8k60-metal,wire_length_um,648618
haarlem_alf-8k60-power,bench_ctu_cycles,9496
haarlem_alf-8k60-power,cell_area_um2,8992.39
haarlem_alf-8k60-power,core_area_um2,39424.3
haarlem_alf-8k60-power,die_area_um2,41262.6
haarlem_alf-8k60-power,excepted_endpoints,12
haarlem_alf-8k60-power,exceptions,5
haarlem_alf-8k60-power,hold_slack_ns,0.005663
haarlem_alf-8k60-power,max_delays_ns,8.815
haarlem_alf-8k60-power,period_ns,0.855
haarlem_alf-8k60-power,power_mw,57.7103
haarlem_alf-8k60-power,setup_slack_ns,0.038955
haarlem_alf-8k60-power,synth_cells,39823
haarlem_alf-8k60-power,timed_endpoints,47429
haarlem_alf-8k60-power,wire_length_um,652689
haarlem_alf-eco,bench_ctu_cycles,9496
haarlem_alf-eco,cell_area_um2,8772.95
haarlem_alf-eco,core_area_um2,39424.3
haarlem_alf-eco,die_area_um2,41262.6
haarlem_alf-eco,excepted_endpoints,12
haarlem_alf-eco,exceptions,5
haarlem_alf-eco,hold_slack_ns,0.004958
haarlem_alf-eco,max_delays_ns,9.079
haarlem_alf-eco,period_ns,0.943
haarlem_alf-eco,power_mw,72.7785
haarlem_alf-eco,setup_slack_ns,0.035615
haarlem_alf-eco,synth_cells,40734
haarlem_alf-eco,timed_endpoints,46979
haarlem_alf-eco,wire_length_um,660451
