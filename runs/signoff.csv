name,figure,value
wae,bench_line_cycles,2351
wae,cell_area_um2,1.61831e+06
wae,core_area_um2,6.23452e+06
wae,die_area_um2,6.34458e+06
wae,excepted_endpoints,4320
wae,exceptions,24
wae,hold_slack_ns,0.05539
wae,max_delays_ns,69.708
wae,period_ns,9.708
wae,power_mw,68.9126
wae,setup_slack_ns,1.35944
wae,synth_cells,96475
wae,timed_endpoints,49006
wae,wire_length_um,6.6054e+06
