name,figure,value
cvf_slice,bench_sustained_pixels_per_cycle,1
cvf_slice,cell_area_um2,4510.13
cvf_slice,core_area_um2,18752.9
cvf_slice,die_area_um2,19539.5
cvf_slice,excepted_endpoints,0
cvf_slice,exceptions,2
cvf_slice,hold_slack_ns,0.004559
cvf_slice,period_ns,0.941
cvf_slice,power_mw,53.3026
cvf_slice,setup_slack_ns,0.007939
cvf_slice,synth_cells,27738
cvf_slice,timed_endpoints,20648
cvf_slice,wire_length_um,217203
cvf_top,bench_sustained_pixels_per_cycle,1
cvf_top,cell_area_um2,2650.73
cvf_top,core_area_um2,196561
cvf_top,die_area_um2,196610
cvf_top,excepted_endpoints,4960
cvf_top,exceptions,18
cvf_top,hold_slack_ns,0.000595
cvf_top,max_delays_ns,5.941
cvf_top,period_ns,16
cvf_top,power_mw,434.805
cvf_top,setup_slack_ns,0.026814
cvf_top,synth_cells,13375
cvf_top,timed_endpoints,12077
cvf_top,wire_length_um,218143
