name,figure,value
neuron_engine,bench_cycles_per_round,20
neuron_engine,bench_latency_cycles,38
neuron_engine,bench_power_end_ns,38989.7
neuron_engine,bench_power_start_ns,23782.2
neuron_engine,bench_step_overhead_cycles,37
neuron_engine,cell_area_um2,5085.33
neuron_engine,core_area_um2,193499
neuron_engine,die_area_um2,197424
neuron_engine,excepted_endpoints,5764
neuron_engine,exceptions,8
neuron_engine,hold_slack_ns,0.014013
neuron_engine,max_delays_ns,1.25
neuron_engine,period_ns,1.25
neuron_engine,power_mw,62.3024
neuron_engine,setup_slack_ns,0.033294
neuron_engine,synth_cells,27181
neuron_engine,timed_endpoints,23092
neuron_engine,wire_length_um,615859
neuron_engine.vt,bench_cycles_per_round,20
neuron_engine.vt,bench_latency_cycles,38
neuron_engine.vt,bench_power_end_ns,38989.7
neuron_engine.vt,bench_power_start_ns,23782.2
neuron_engine.vt,bench_step_overhead_cycles,37
neuron_engine.vt,cell_area_um2,5085.33
neuron_engine.vt,core_area_um2,193499
neuron_engine.vt,die_area_um2,197424
neuron_engine.vt,excepted_endpoints,5764
neuron_engine.vt,exceptions,8
neuron_engine.vt,hold_slack_ns,0.013875
neuron_engine.vt,max_delays_ns,1.25
neuron_engine.vt,period_ns,1.25
neuron_engine.vt,power_mw,60.9407
neuron_engine.vt,setup_slack_ns,0.02022
neuron_engine.vt,synth_cells,27181
neuron_engine.vt,timed_endpoints,23092
neuron_engine.vt,wire_length_um,615859
neuron_tile,bench_cycles_per_round,20
neuron_tile,bench_latency_cycles,38
neuron_tile,bench_power_end_ns,38989.7
neuron_tile,bench_power_start_ns,23782.2
neuron_tile,bench_step_overhead_cycles,37
neuron_tile,cell_area_um2,6409.4
neuron_tile,core_area_um2,10088.9
neuron_tile,die_area_um2,10982.8
neuron_tile,excepted_endpoints,0
neuron_tile,exceptions,4
neuron_tile,hold_slack_ns,0.012103
neuron_tile,period_ns,1.25
neuron_tile,power_mw,2.19668
neuron_tile,setup_slack_ns,0.016875
neuron_tile,synth_cells,54425
neuron_tile,timed_endpoints,12370
neuron_tile,wire_length_um,287950
neuron_tile.vt,bench_cycles_per_round,20
neuron_tile.vt,bench_latency_cycles,38
neuron_tile.vt,bench_power_end_ns,38989.7
neuron_tile.vt,bench_power_start_ns,23782.2
neuron_tile.vt,bench_step_overhead_cycles,37
neuron_tile.vt,cell_area_um2,6409.4
neuron_tile.vt,core_area_um2,10088.9
neuron_tile.vt,die_area_um2,10982.8
neuron_tile.vt,excepted_endpoints,0
neuron_tile.vt,exceptions,4
neuron_tile.vt,hold_slack_ns,0.012103
neuron_tile.vt,period_ns,1.25
neuron_tile.vt,power_mw,2.03332
neuron_tile.vt,setup_slack_ns,0.018299
neuron_tile.vt,synth_cells,54425
neuron_tile.vt,timed_endpoints,12370
neuron_tile.vt,wire_length_um,287950
