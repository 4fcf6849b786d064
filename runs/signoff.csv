name,figure,value
ctr_part,bench_cycles_per_candidate,5.362
ctr_part,bench_idle_end_ns,13604.8
ctr_part,bench_idle_start_ns,11605.2
ctr_part,bench_power_end_ns,13947.3
ctr_part,bench_power_start_ns,11947.7
ctr_part,bench_quarter_end_ns,13660.3
ctr_part,bench_quarter_start_ns,11660.7
ctr_part,cell_area_um2,3666.01
ctr_part,core_area_um2,26422
ctr_part,die_area_um2,27148.9
ctr_part,excepted_endpoints,0
ctr_part,exceptions,2
ctr_part,hold_slack_ns,0.009749
ctr_part,period_ns,1.0667
ctr_part,power_mw,34.0032
ctr_part,setup_slack_ns,0.127263
ctr_part,synth_cells,21661
ctr_part,timed_endpoints,17268
ctr_part,wire_length_um,262660
ctr_part_8533,bench_cycles_per_candidate,5.362
ctr_part_8533,bench_idle_end_ns,11960
ctr_part_8533,bench_idle_start_ns,10202.2
ctr_part_8533,bench_power_end_ns,12261.1
ctr_part_8533,bench_power_start_ns,10503.3
ctr_part_8533,bench_quarter_end_ns,12008.7
ctr_part_8533,bench_quarter_start_ns,10250.9
ctr_part_8533,cell_area_um2,3666.01
ctr_part_8533,core_area_um2,26422
ctr_part_8533,die_area_um2,27148.9
ctr_part_8533,excepted_endpoints,0
ctr_part_8533,exceptions,2
ctr_part_8533,hold_slack_ns,0.009749
ctr_part_8533,period_ns,0.9375
ctr_part_8533,power_mw,38.5302
ctr_part_8533,setup_slack_ns,0.072067
ctr_part_8533,synth_cells,21661
ctr_part_8533,timed_endpoints,17268
ctr_part_8533,wire_length_um,262660
ctr_top,bench_cycles_per_candidate,5.362
ctr_top,bench_idle_end_ns,13604.8
ctr_top,bench_idle_start_ns,11605.2
ctr_top,bench_power_end_ns,13947.3
ctr_top,bench_power_start_ns,11947.7
ctr_top,bench_quarter_end_ns,13660.3
ctr_top,bench_quarter_start_ns,11660.7
ctr_top,cell_area_um2,6967.65
ctr_top,core_area_um2,55474.7
ctr_top,die_area_um2,168938
ctr_top,excepted_endpoints,184
ctr_top,exceptions,10
ctr_top,hold_slack_ns,0.009985
ctr_top,max_delays_ns,3.0667
ctr_top,period_ns,1.0667
ctr_top,power_mw,160.622
ctr_top,setup_slack_ns,0.202737
ctr_top,synth_cells,29837
ctr_top,timed_endpoints,39096
ctr_top,wire_length_um,784849
ctr_top_8533,bench_cycles_per_candidate,5.362
ctr_top_8533,bench_idle_end_ns,11960
ctr_top_8533,bench_idle_start_ns,10202.2
ctr_top_8533,bench_power_end_ns,12261.1
ctr_top_8533,bench_power_start_ns,10503.3
ctr_top_8533,bench_quarter_end_ns,12008.7
ctr_top_8533,bench_quarter_start_ns,10250.9
ctr_top_8533,cell_area_um2,6967.65
ctr_top_8533,core_area_um2,55474.7
ctr_top_8533,die_area_um2,168938
ctr_top_8533,excepted_endpoints,184
ctr_top_8533,exceptions,10
ctr_top_8533,hold_slack_ns,0.009985
ctr_top_8533,max_delays_ns,2.9375
ctr_top_8533,period_ns,0.9375
ctr_top_8533,power_mw,181.954
ctr_top_8533,setup_slack_ns,0.073537
ctr_top_8533,synth_cells,29837
ctr_top_8533,timed_endpoints,39096
ctr_top_8533,wire_length_um,784849
