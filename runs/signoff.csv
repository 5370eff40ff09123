name,figure,value
rdm_slice,bench_gllr_per_s,15.724
rdm_slice,cell_area_um2,12459.6
rdm_slice,core_area_um2,30981
rdm_slice,die_area_um2,31164.6
rdm_slice,excepted_endpoints,0
rdm_slice,exceptions,2
rdm_slice,hold_slack_ns,-0.019116
rdm_slice,period_ns,1.01725
rdm_slice,power_mw,32.9551
rdm_slice,setup_slack_ns,-0.061114
rdm_slice,synth_cells,69380
rdm_slice,timed_endpoints,51368
rdm_slice,wire_length_um,855240
