name,figure,value
bpp,bench_conflict_stall_pct,1.52
bpp,bench_cycles,57044
bpp,bench_readout_cycles,2048
bpp,cell_area_um2,1.28952e+06
bpp,core_area_um2,4.34638e+06
bpp,die_area_um2,4.43786e+06
bpp,excepted_endpoints,15704
bpp,exceptions,19
bpp,hold_slack_ns,0.103561
bpp,max_delays_ns,8
bpp,period_ns,8.4746
bpp,power_mw,116.571
bpp,setup_slack_ns,0.217725
bpp,synth_cells,63829
bpp,timed_endpoints,52962
bpp,wire_length_um,3.48036e+06
