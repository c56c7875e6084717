name,figure,value
vdsp,bench_cycles,3420
vdsp,bench_loads_per_cycle,1
vdsp,bench_macs_per_cycle,16
vdsp,cell_area_um2,10608.5
vdsp,core_area_um2,27657.7
vdsp,die_area_um2,28910.4
vdsp,excepted_endpoints,20
vdsp,exceptions,8
vdsp,hold_slack_ns,-0.009255
vdsp,max_delays_ns,1.111
vdsp,period_ns,1.111
vdsp,power_mw,76.0374
vdsp,setup_slack_ns,-0.061596
vdsp,synth_cells,70753
vdsp,timed_endpoints,60238
vdsp,wire_length_um,738722
