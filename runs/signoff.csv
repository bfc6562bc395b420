name,figure,value
jtb_lane-base,bench_alternating_bytes_per_cycle,64
jtb_lane-base,bench_burst1_bytes_per_cycle,64
jtb_lane-base,bench_burst2_bytes_per_cycle,64
jtb_lane-base,bench_burst3_bytes_per_cycle,64
jtb_lane-base,bench_burst3_long_bytes_per_cycle,64
jtb_lane-base,bench_burst4_bytes_per_cycle,64
jtb_lane-base,bench_burst8_bytes_per_cycle,61.671
jtb_lane-base,bench_cycles,3199
jtb_lane-base,bench_input_bytes_per_cycle,64
jtb_lane-base,bench_latency_excess_cycles,0
jtb_lane-base,bench_leftover_alternate_bytes_per_cycle,64
jtb_lane-base,bench_leftover_burst24_bytes_per_cycle,64
jtb_lane-base,bench_leftover_burst48_bytes_per_cycle,54.906
jtb_lane-base,bench_leftover_chain_bytes_per_cycle,64
jtb_lane-base,bench_leftover_lag12_bytes_per_cycle,56.562
jtb_lane-base,bench_leftover_lag_bytes_per_cycle,64
jtb_lane-base,bench_leftover_next8_bytes_per_cycle,64
jtb_lane-base,bench_leftover_sparse_bytes_per_cycle,56.849
jtb_lane-base,cell_area_um2,8025.34
jtb_lane-base,core_area_um2,22132.4
jtb_lane-base,die_area_um2,23542.6
jtb_lane-base,excepted_endpoints,1761
jtb_lane-base,exceptions,12
jtb_lane-base,hold_slack_ns,0.009
jtb_lane-base,max_delays_ns,11
jtb_lane-base,period_ns,1
jtb_lane-base,power_mw,50.0755
jtb_lane-base,setup_slack_ns,-0.00704
jtb_lane-base,synth_cells,50432
jtb_lane-base,timed_endpoints,36738
jtb_lane-base,wire_length_um,559073
jtb_lane-final,bench_alternating_bytes_per_cycle,64
jtb_lane-final,bench_burst1_bytes_per_cycle,64
jtb_lane-final,bench_burst2_bytes_per_cycle,64
jtb_lane-final,bench_burst3_bytes_per_cycle,64
jtb_lane-final,bench_burst3_long_bytes_per_cycle,64
jtb_lane-final,bench_burst4_bytes_per_cycle,64
jtb_lane-final,bench_burst8_bytes_per_cycle,61.671
jtb_lane-final,bench_cycles,3199
jtb_lane-final,bench_input_bytes_per_cycle,64
jtb_lane-final,bench_latency_excess_cycles,0
jtb_lane-final,bench_leftover_alternate_bytes_per_cycle,64
jtb_lane-final,bench_leftover_burst24_bytes_per_cycle,64
jtb_lane-final,bench_leftover_burst48_bytes_per_cycle,54.906
jtb_lane-final,bench_leftover_chain_bytes_per_cycle,64
jtb_lane-final,bench_leftover_lag12_bytes_per_cycle,56.562
jtb_lane-final,bench_leftover_lag_bytes_per_cycle,64
jtb_lane-final,bench_leftover_next8_bytes_per_cycle,64
jtb_lane-final,bench_leftover_sparse_bytes_per_cycle,56.849
jtb_lane-final,cell_area_um2,8518.15
jtb_lane-final,core_area_um2,22132.4
jtb_lane-final,die_area_um2,23542.6
jtb_lane-final,excepted_endpoints,1767
jtb_lane-final,exceptions,12
jtb_lane-final,hold_slack_ns,0.004649
jtb_lane-final,max_delays_ns,11
jtb_lane-final,period_ns,1
jtb_lane-final,power_mw,50.3799
jtb_lane-final,setup_slack_ns,0
jtb_lane-final,synth_cells,54193
jtb_lane-final,timed_endpoints,38910
jtb_lane-final,wire_length_um,578115
jtb_top-base,bench_cycles,895
jtb_top-base,bench_input_bytes_per_cycle,64
jtb_top-base,cell_area_um2,24938.7
jtb_top-base,core_area_um2,192327
jtb_top-base,die_area_um2,196160
jtb_top-base,excepted_endpoints,1236
jtb_top-base,exceptions,12
jtb_top-base,hold_slack_ns,-0.076647
jtb_top-base,max_delays_ns,11
jtb_top-base,period_ns,1
jtb_top-base,power_mw,273.227
jtb_top-base,setup_slack_ns,-0.348325
jtb_top-base,synth_cells,112437
jtb_top-base,timed_endpoints,127715
jtb_top-base,wire_length_um,2.16282e+06
