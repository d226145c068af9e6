name,figure,value
nakara_cir,bench_fold_msps,998.431
nakara_cir,bench_sweep_cycles,8212
nakara_cir,cell_area_um2,886735
nakara_cir,core_area_um2,3.45611e+06
nakara_cir,die_area_um2,3.53564e+06
nakara_cir,excepted_endpoints,3352
nakara_cir,exceptions,10
nakara_cir,hold_slack_ns,0.026305
nakara_cir,max_delays_ns,7
nakara_cir,period_ns,7.011
nakara_cir,power_mw,74.249
nakara_cir,setup_slack_ns,0.078916
nakara_cir,synth_cells,51722
nakara_cir,timed_endpoints,28428
nakara_cir,wire_length_um,3.46228e+06
