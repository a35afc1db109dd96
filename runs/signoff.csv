name,figure,value
nqe,bench_axil_overlap_checks,1158
nqe,bench_bank_pairs,20
nqe,bench_cpl_beats_per_kcycle,1000
nqe,bench_cycles,6673
nqe,bench_held_cpl_beats_per_kcycle,1000
nqe,bench_held_entries,7
nqe,bench_read_latency_cycles,7
nqe,bench_sqe_per_kcycle,250
nqe,cell_area_um2,15501.4
nqe,core_area_um2,67475.8
nqe,die_area_um2,69784.8
nqe,excepted_endpoints,0
nqe,exceptions,4
nqe,hold_slack_ns,0.00709
nqe,period_ns,1
nqe,power_mw,85.0473
nqe,setup_slack_ns,-0.003603
nqe,synth_cells,73807
nqe,timed_endpoints,104692
nqe,wire_length_um,1.16242e+06
