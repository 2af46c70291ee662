name,figure,value
trial,bench_line_cycles,2344
trial,cell_area_um2,1.60038e+06
trial,core_area_um2,5.90043e+06
trial,die_area_um2,6.00751e+06
trial,excepted_endpoints,4678
trial,exceptions,24
trial,hold_slack_ns,0.078239
trial,max_delays_ns,69.708
trial,period_ns,9.708
trial,power_mw,25.7849
trial,setup_slack_ns,1.28228
trial,synth_cells,82135
trial,timed_endpoints,47294
trial,wire_length_um,6.47705e+06
wae,bench_line_cycles,1807
wae,cell_area_um2,2.11981e+06
wae,core_area_um2,5.90043e+06
wae,die_area_um2,6.00751e+06
wae,excepted_endpoints,9626
wae,exceptions,24
wae,hold_slack_ns,0.08146
wae,max_delays_ns,69.708
wae,period_ns,9.708
wae,power_mw,27.1136
wae,setup_slack_ns,1.33123
wae,synth_cells,100010
wae,timed_endpoints,71620
wae,wire_length_um,7.93715e+06
