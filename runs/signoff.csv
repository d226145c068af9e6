name,figure,value
nakara_cir,bench_fold_msps,998.431
nakara_cir,bench_sweep_cycles,8212
nakara_cir,cell_area_um2,854183
nakara_cir,core_area_um2,3.45611e+06
nakara_cir,die_area_um2,3.53564e+06
nakara_cir,excepted_endpoints,3358
nakara_cir,exceptions,10
nakara_cir,hold_slack_ns,0.037594
nakara_cir,max_delays_ns,7
nakara_cir,period_ns,7.011
nakara_cir,power_mw,58.7507
nakara_cir,setup_slack_ns,0.14959
nakara_cir,synth_cells,52619
nakara_cir,timed_endpoints,28438
nakara_cir,wire_length_um,3.31709e+06
nakara_cir_eco,bench_fold_msps,998.431
nakara_cir_eco,bench_sweep_cycles,8211
nakara_cir_eco,cell_area_um2,860766
nakara_cir_eco,core_area_um2,3.45611e+06
nakara_cir_eco,die_area_um2,3.53564e+06
nakara_cir_eco,excepted_endpoints,3368
nakara_cir_eco,exceptions,10
nakara_cir_eco,hold_slack_ns,0.031607
nakara_cir_eco,max_delays_ns,7
nakara_cir_eco,period_ns,7.011
nakara_cir_eco,power_mw,58.8123
nakara_cir_eco,setup_slack_ns,0.063309
nakara_cir_eco,synth_cells,53194
nakara_cir_eco,timed_endpoints,28444
nakara_cir_eco,wire_length_um,3.37453e+06
