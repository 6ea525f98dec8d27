name,figure,value
brenta_smi,bench_read_latency_cycles,5
brenta_smi,bench_words_per_cycle_indirect,5.09
brenta_smi,bench_words_per_cycle_unit,6
brenta_smi,cell_area_um2,9035.75
brenta_smi,core_area_um2,26713.6
brenta_smi,die_area_um2,27430.6
brenta_smi,excepted_endpoints,6588
brenta_smi,exceptions,22
brenta_smi,hold_slack_ns,0.007909
brenta_smi,max_delays_ns,11.176
brenta_smi,period_ns,1.176
brenta_smi,power_mw,33.1633
brenta_smi,setup_slack_ns,0.010228
brenta_smi,synth_cells,51099
brenta_smi,timed_endpoints,46894
brenta_smi,wire_length_um,551995
brenta_smi_crossing,bench_read_latency_cycles,5
brenta_smi_crossing,bench_words_per_cycle_indirect,5.09
brenta_smi_crossing,bench_words_per_cycle_unit,6
brenta_smi_crossing,cell_area_um2,9037.18
brenta_smi_crossing,core_area_um2,26713.6
brenta_smi_crossing,die_area_um2,27430.6
brenta_smi_crossing,excepted_endpoints,6588
brenta_smi_crossing,exceptions,22
brenta_smi_crossing,hold_slack_ns,0.006324
brenta_smi_crossing,max_delays_ns,11.176
brenta_smi_crossing,period_ns,1.176
brenta_smi_crossing,power_mw,33.1861
brenta_smi_crossing,setup_slack_ns,0.010732
brenta_smi_crossing,synth_cells,51007
brenta_smi_crossing,timed_endpoints,46894
brenta_smi_crossing,wire_length_um,553595
brenta_smi_eco,bench_read_latency_cycles,5
brenta_smi_eco,bench_words_per_cycle_indirect,5.09
brenta_smi_eco,bench_words_per_cycle_unit,6
brenta_smi_eco,cell_area_um2,9035.75
brenta_smi_eco,core_area_um2,26713.6
brenta_smi_eco,die_area_um2,27430.6
brenta_smi_eco,excepted_endpoints,6588
brenta_smi_eco,exceptions,22
brenta_smi_eco,hold_slack_ns,0.006324
brenta_smi_eco,max_delays_ns,11.176
brenta_smi_eco,period_ns,1.176
brenta_smi_eco,power_mw,33.1859
brenta_smi_eco,setup_slack_ns,0.011096
brenta_smi_eco,synth_cells,51099
brenta_smi_eco,timed_endpoints,46894
brenta_smi_eco,wire_length_um,553467
