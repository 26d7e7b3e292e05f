name,figure,value
madtom_dpa,bench_cycles,51035
madtom_dpa,bench_engines,4
madtom_dpa,bench_latency_cycles,512
madtom_dpa,bench_photons_per_kcycle,988.3
madtom_dpa,cell_area_um2,21367.2
madtom_dpa,core_area_um2,41450.1
madtom_dpa,die_area_um2,43331.3
madtom_dpa,excepted_endpoints,582
madtom_dpa,exceptions,12
madtom_dpa,hold_slack_ns,-0.177257
madtom_dpa,max_delays_ns,11.25
madtom_dpa,period_ns,1.25
madtom_dpa,photons_per_engine_kcycle,247.075
madtom_dpa,power_mw,72.9455
madtom_dpa,setup_slack_ns,-0.201748
madtom_dpa,synth_cells,137695
madtom_dpa,timed_endpoints,87977
madtom_dpa,wire_length_um,1.23599e+06
