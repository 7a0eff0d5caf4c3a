name,figure,value
ienc,bench_mb_cycles,391
ienc,bench_mb_latency_cycles,945
ienc,bench_power_from_ns,41806.5
ienc,bench_power_to_ns,52850
ienc,cell_area_um2,29810.2
ienc,core_area_um2,73991.2
ienc,die_area_um2,77700.8
ienc,hold_slack_ns,-0.067308
ienc,period_ns,0.943
ienc,power_mw,117.862
ienc,setup_slack_ns,-0.368608
ienc,synth_cells,192682
