name,figure,value
wae,bench_line_cycles,2344
wae,cell_area_um2,1.67989e+06
wae,core_area_um2,6.23452e+06
wae,die_area_um2,6.34458e+06
wae,excepted_endpoints,4442
wae,exceptions,24
wae,hold_slack_ns,0.048603
wae,max_delays_ns,69.708
wae,period_ns,9.708
wae,power_mw,71.416
wae,setup_slack_ns,1.28897
wae,synth_cells,99353
wae,timed_endpoints,51440
wae,wire_length_um,6.82642e+06
