name,figure,value
vdsp,bench_cycles,3420
vdsp,bench_loads_per_cycle,1
vdsp,bench_macs_per_cycle,16
vdsp,cell_area_um2,10701.7
vdsp,core_area_um2,27657.7
vdsp,die_area_um2,28910.4
vdsp,excepted_endpoints,4
vdsp,exceptions,7
vdsp,hold_slack_ns,0.00245
vdsp,max_delays_ns,1.111
vdsp,period_ns,1.111
vdsp,power_mw,77.5609
vdsp,setup_slack_ns,0.011462
vdsp,synth_cells,71045
vdsp,timed_endpoints,69883
vdsp,wire_length_um,765463
