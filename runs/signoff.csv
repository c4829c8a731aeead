name,figure,value
salida_vdsp,bench_acs_per_kcycle,16000
salida_vdsp,bench_busy_from_ns,73408.6
salida_vdsp,bench_busy_to_ns,120051
salida_vdsp,bench_cmac_per_kcycle,4000
salida_vdsp,bench_fe_buffer_words,2507
salida_vdsp,bench_fe_ready_low_cycles,20566
salida_vdsp,bench_gfmul_per_kcycle,16000
salida_vdsp,bench_idle_from_ns,11325.5
salida_vdsp,bench_idle_to_ns,64661.5
salida_vdsp,bench_op_latency_cycles,9
salida_vdsp,cell_area_um2,829403
salida_vdsp,core_area_um2,8.11021e+06
salida_vdsp,die_area_um2,8.23368e+06
salida_vdsp,excepted_endpoints,2064
salida_vdsp,exceptions,14
salida_vdsp,hold_slack_ns,0.045216
salida_vdsp,max_delays_ns,13.333
salida_vdsp,period_ns,13.333
salida_vdsp,power_mw,130.178
salida_vdsp,setup_slack_ns,0.088843
salida_vdsp,synth_cells,95458
salida_vdsp,timed_endpoints,27647
salida_vdsp,wire_length_um,7.18478e+06
