name,figure,value
karri_cmp,bench_frame_cycles,32768
karri_cmp,bench_power_from_ns,0
karri_cmp,bench_power_to_ns,2.25029e+06
karri_cmp,cell_area_um2,822146
karri_cmp,core_area_um2,2.96438e+06
karri_cmp,die_area_um2,3.04572e+06
karri_cmp,die_aspect,1.6
karri_cmp,excepted_endpoints,29144
karri_cmp,exceptions,12
karri_cmp,hold_slack_ns,0.044044
karri_cmp,max_delays_ns,8.333
karri_cmp,period_ns,8.333
karri_cmp,power_mw,44.5011
karri_cmp,setup_slack_ns,1.50797
karri_cmp,synth_cells,40587
karri_cmp,timed_endpoints,64331
karri_cmp,wire_length_um,2.69324e+06
karri_cmp-140,bench_frame_cycles,32768
karri_cmp-140,bench_power_from_ns,0
karri_cmp-140,bench_power_to_ns,1.93579e+06
karri_cmp-140,cell_area_um2,822146
karri_cmp-140,core_area_um2,2.96438e+06
karri_cmp-140,die_area_um2,3.04572e+06
karri_cmp-140,die_aspect,1.6
karri_cmp-140,excepted_endpoints,29144
karri_cmp-140,exceptions,12
karri_cmp-140,hold_slack_ns,0.044044
karri_cmp-140,max_delays_ns,15.476
karri_cmp-140,period_ns,7.143
karri_cmp-140,power_mw,51.6094
karri_cmp-140,setup_slack_ns,0.317969
karri_cmp-140,synth_cells,40587
karri_cmp-140,timed_endpoints,64331
karri_cmp-140,wire_length_um,2.69324e+06
