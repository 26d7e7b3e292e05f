name,figure,value
madtom_dpa,bench_cycles,51035
madtom_dpa,bench_engines,3
madtom_dpa,bench_latency_cycles,512
madtom_dpa,bench_photons_per_kcycle,742.2
madtom_dpa,cell_area_um2,20173.7
madtom_dpa,core_area_um2,39909.5
madtom_dpa,die_area_um2,41762.7
madtom_dpa,excepted_endpoints,582
madtom_dpa,exceptions,12
madtom_dpa,hold_slack_ns,0.004536
madtom_dpa,max_delays_ns,11.25
madtom_dpa,period_ns,1.25
madtom_dpa,photons_per_engine_kcycle,247.4
madtom_dpa,power_mw,71.2942
madtom_dpa,setup_slack_ns,0.022162
madtom_dpa,synth_cells,133132
madtom_dpa,timed_endpoints,83397
madtom_dpa,wire_length_um,998075
