name,figure,value
bpp,bench_conflict_stall_pct,1.52
bpp,bench_cycles,57044
bpp,bench_readout_cycles,2048
bpp,cell_area_um2,1.20223e+06
bpp,core_area_um2,4.22461e+06
bpp,die_area_um2,4.31482e+06
bpp,excepted_endpoints,14190
bpp,exceptions,19
bpp,hold_slack_ns,0.087512
bpp,max_delays_ns,8
bpp,period_ns,8.4746
bpp,power_mw,112.617
bpp,setup_slack_ns,0.107963
bpp,synth_cells,62026
bpp,timed_endpoints,47032
bpp,wire_length_um,3.21856e+06
