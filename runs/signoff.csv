name,figure,value
pucch_demod,bench_cycles_per_prb,71.94
pucch_demod,cell_area_um2,24533.9
pucch_demod,core_area_um2,76142.9
pucch_demod,die_area_um2,78545.7
pucch_demod,excepted_endpoints,0
pucch_demod,exceptions,4
pucch_demod,hold_slack_ns,0.004563
pucch_demod,period_ns,1.01725
pucch_demod,power_mw,189.215
pucch_demod,setup_slack_ns,-0.016582
pucch_demod,synth_cells,151068
pucch_demod,timed_endpoints,86059
pucch_demod,wire_length_um,1.18164e+06
