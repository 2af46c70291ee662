name,figure,value
wae,bench_line_cycles,2344
wae,cell_area_um2,1.65782e+06
wae,core_area_um2,6.23452e+06
wae,die_area_um2,6.34458e+06
wae,excepted_endpoints,4780
wae,exceptions,24
wae,hold_slack_ns,0.070582
wae,max_delays_ns,69.708
wae,period_ns,9.708
wae,power_mw,26.6996
wae,setup_slack_ns,1.31629
wae,synth_cells,84928
wae,timed_endpoints,51772
wae,wire_length_um,6.49003e+06
