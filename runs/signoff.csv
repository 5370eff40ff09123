name,figure,value
icefield_rdm,bench_gllr_per_s,15.724
icefield_rdm,cell_area_um2,8123.31
icefield_rdm,core_area_um2,340006
icefield_rdm,die_area_um2,341165
icefield_rdm,excepted_endpoints,284
icefield_rdm,exceptions,10
icefield_rdm,hold_slack_ns,0.002462
icefield_rdm,max_delays_ns,11.0173
icefield_rdm,period_ns,1.01725
icefield_rdm,power_mw,292.442
icefield_rdm,setup_slack_ns,0.008825
icefield_rdm,synth_cells,44992
icefield_rdm,timed_endpoints,32052
icefield_rdm,wire_length_um,1.13357e+06
icefield_rdm_revb,bench_gllr_per_s,15.724
icefield_rdm_revb,cell_area_um2,8123.36
icefield_rdm_revb,core_area_um2,340006
icefield_rdm_revb,die_area_um2,341165
icefield_rdm_revb,eco_cells_touched,2
icefield_rdm_revb,excepted_endpoints,284
icefield_rdm_revb,exceptions,10
icefield_rdm_revb,hold_slack_ns,0.002462
icefield_rdm_revb,max_delays_ns,11.0173
icefield_rdm_revb,period_ns,1.01725
icefield_rdm_revb,power_mw,290.841
icefield_rdm_revb,setup_slack_ns,0.008824
icefield_rdm_revb,synth_cells,44994
icefield_rdm_revb,timed_endpoints,32052
icefield_rdm_revb,wire_length_um,1.13363e+06
rdm_slice,bench_gllr_per_s,15.724
rdm_slice,cell_area_um2,12496.1
rdm_slice,core_area_um2,30981
rdm_slice,die_area_um2,31164.6
rdm_slice,excepted_endpoints,0
rdm_slice,exceptions,2
rdm_slice,hold_slack_ns,0.007847
rdm_slice,period_ns,1.01725
rdm_slice,power_mw,33.9843
rdm_slice,setup_slack_ns,0.009372
rdm_slice,synth_cells,71859
rdm_slice,timed_endpoints,52676
rdm_slice,wire_length_um,952374
rdm_slice_revb,bench_gllr_per_s,15.724
rdm_slice_revb,cell_area_um2,12521.3
rdm_slice_revb,core_area_um2,30981
rdm_slice_revb,die_area_um2,31164.6
rdm_slice_revb,eco_cells_touched,256
rdm_slice_revb,excepted_endpoints,0
rdm_slice_revb,exceptions,2
rdm_slice_revb,hold_slack_ns,0.007941
rdm_slice_revb,period_ns,1.01725
rdm_slice_revb,power_mw,33.8009
rdm_slice_revb,setup_slack_ns,0.006364
rdm_slice_revb,synth_cells,72211
rdm_slice_revb,timed_endpoints,52676
rdm_slice_revb,wire_length_um,953893
