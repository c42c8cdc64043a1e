name,figure,value
karri_cmp,bench_frame_cycles,32768
karri_cmp,bench_power_from_ns,0
karri_cmp,bench_power_to_ns,2.25029e+06
karri_cmp,cell_area_um2,814805
karri_cmp,core_area_um2,2.96438e+06
karri_cmp,die_area_um2,3.04572e+06
karri_cmp,die_aspect,1.6
karri_cmp,excepted_endpoints,29144
karri_cmp,exceptions,12
karri_cmp,hold_slack_ns,0.015814
karri_cmp,max_delays_ns,8.333
karri_cmp,period_ns,8.333
karri_cmp,power_mw,43.5759
karri_cmp,setup_slack_ns,0.584532
karri_cmp,synth_cells,40602
karri_cmp,timed_endpoints,64331
karri_cmp,wire_length_um,2.6462e+06
