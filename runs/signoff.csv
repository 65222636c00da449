name,figure,value
bpp,bench_conflict_stall_pct,1.52
bpp,bench_cycles,61155
bpp,bench_readout_cycles,4096
bpp,cell_area_um2,1.1318e+06
bpp,core_area_um2,4.1168e+06
bpp,die_area_um2,4.20585e+06
bpp,excepted_endpoints,13464
bpp,exceptions,19
bpp,hold_slack_ns,-0.049284
bpp,max_delays_ns,8
bpp,period_ns,8.4746
bpp,power_mw,104.485
bpp,setup_slack_ns,0.623722
bpp,synth_cells,57839
bpp,timed_endpoints,44132
bpp,wire_length_um,3.11715e+06
