name,figure,value
pucch_demod,bench_cycles_per_prb,71.94
pucch_demod,cell_area_um2,24658.9
pucch_demod,core_area_um2,76142.9
pucch_demod,die_area_um2,78545.7
pucch_demod,excepted_endpoints,0
pucch_demod,exceptions,4
pucch_demod,hold_slack_ns,0.008317
pucch_demod,period_ns,1.01725
pucch_demod,power_mw,189.877
pucch_demod,setup_slack_ns,0.003279
pucch_demod,synth_cells,151324
pucch_demod,timed_endpoints,86109
pucch_demod,wire_length_um,1.2083e+06
