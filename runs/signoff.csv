name,figure,value
texel_bank,bench_cycles,2892
texel_bank,bench_hit_latency_cycles,10
texel_bank,bench_hit_quads_per_kcycle,1000
texel_bank,cell_area_um2,4537.5
texel_bank,core_area_um2,14953.2
texel_bank,die_area_um2,15518.4
texel_bank,excepted_endpoints,0
texel_bank,exceptions,2
texel_bank,hold_slack_ns,0.000318
texel_bank,period_ns,0.943
texel_bank,power_mw,26.1133
texel_bank,setup_slack_ns,-0.011727
texel_bank,synth_cells,30672
texel_bank,timed_endpoints,17876
texel_bank,wire_length_um,296110
