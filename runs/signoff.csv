name,figure,value
dongola_roi,bench_cycles,46661
dongola_roi,bench_pixels_per_cycle,31.26
dongola_roi,bench_steady_end_ns,6465
dongola_roi,bench_steady_start_ns,2289
dongola_roi,cell_area_um2,16691
dongola_roi,core_area_um2,173563
dongola_roi,die_area_um2,176374
dongola_roi,excepted_endpoints,3442
dongola_roi,exceptions,15
dongola_roi,hold_slack_ns,0.002639
dongola_roi,max_delays_ns,3
dongola_roi,period_ns,1
dongola_roi,power_mw,282.696
dongola_roi,setup_slack_ns,0.015981
dongola_roi,synth_cells,74579
dongola_roi,timed_endpoints,137048
dongola_roi,wire_length_um,1.07198e+06
roi_quarter,cell_area_um2,2032.51
roi_quarter,core_area_um2,25231.6
roi_quarter,die_area_um2,26087.7
roi_quarter,excepted_endpoints,0
roi_quarter,exceptions,3
roi_quarter,hold_slack_ns,0.004865
roi_quarter,period_ns,1
roi_quarter,power_mw,55.6513
roi_quarter,setup_slack_ns,0.011548
roi_quarter,synth_cells,10292
roi_quarter,timed_endpoints,16457
roi_quarter,wire_length_um,232252
