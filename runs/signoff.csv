name,figure,value
sge_engine,bench_job_nonzeros_per_cycle,0.9296
sge_engine,bench_scatter_efficiency_pct,56.83
sge_engine,bench_scatter_end_ns,7238.04
sge_engine,bench_scatter_nonzeros_per_cycle,2.273
sge_engine,bench_scatter_start_ns,6237.03
sge_engine,bench_shift_end_ns,15046
sge_engine,bench_shift_start_ns,14246
sge_engine,bench_transposed_job_cycles,1476
sge_engine,cell_area_um2,5323.14
sge_engine,core_area_um2,121761
sge_engine,die_area_um2,125054
sge_engine,excepted_endpoints,528
sge_engine,exceptions,20
sge_engine,hold_slack_ns,0.006316
sge_engine,max_delays_ns,15.111
sge_engine,period_ns,1.111
sge_engine,power_mw,377.781
sge_engine,setup_slack_ns,0.00754
sge_engine,synth_cells,27528
sge_engine,timed_endpoints,53725
sge_engine,wire_length_um,365065
sge_tile,bench_job_nonzeros_per_cycle,0.9296
sge_tile,bench_scatter_efficiency_pct,56.83
sge_tile,bench_scatter_end_ns,7238.04
sge_tile,bench_scatter_nonzeros_per_cycle,2.273
sge_tile,bench_scatter_start_ns,6237.03
sge_tile,bench_shift_end_ns,15046
sge_tile,bench_shift_start_ns,14246
sge_tile,bench_transposed_job_cycles,1476
sge_tile,cell_area_um2,6266.63
sge_tile,core_area_um2,21290.5
sge_tile,die_area_um2,21870
sge_tile,excepted_endpoints,0
sge_tile,exceptions,4
sge_tile,hold_slack_ns,0.003369
sge_tile,period_ns,1.111
sge_tile,power_mw,88.5801
sge_tile,setup_slack_ns,0.013264
sge_tile,synth_cells,44545
sge_tile,timed_endpoints,54164
sge_tile,wire_length_um,284484
