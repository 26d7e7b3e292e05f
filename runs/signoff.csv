name,figure,value
madtom_dpa,bench_cycles,51123
madtom_dpa,bench_engines,3
madtom_dpa,bench_latency_cycles,512
madtom_dpa,bench_photons_per_kcycle,742.2
madtom_dpa,cell_area_um2,21722.9
madtom_dpa,core_area_um2,39909.5
madtom_dpa,die_area_um2,41762.7
madtom_dpa,excepted_endpoints,616
madtom_dpa,exceptions,12
madtom_dpa,hold_slack_ns,0.005024
madtom_dpa,max_delays_ns,11.25
madtom_dpa,period_ns,1.25
madtom_dpa,photons_per_engine_kcycle,247.4
madtom_dpa,power_mw,71.8283
madtom_dpa,setup_slack_ns,0.010009
madtom_dpa,synth_cells,146419
madtom_dpa,timed_endpoints,87115
madtom_dpa,wire_length_um,1.12704e+06
