name,figure,value
bpp,bench_conflict_stall_pct,1.52
bpp,bench_cycles,61155
bpp,bench_readout_cycles,4096
bpp,cell_area_um2,1.13734e+06
bpp,core_area_um2,4.1168e+06
bpp,die_area_um2,4.20585e+06
bpp,excepted_endpoints,13473
bpp,exceptions,19
bpp,hold_slack_ns,0.105928
bpp,max_delays_ns,8
bpp,period_ns,8.4746
bpp,power_mw,103.938
bpp,setup_slack_ns,0.484389
bpp,synth_cells,58226
bpp,timed_endpoints,44780
bpp,wire_length_um,3.12958e+06
