name,figure,value
ienc,bench_mb_cycles,391
ienc,bench_mb_latency_cycles,945
ienc,bench_power_from_ns,41806.5
ienc,bench_power_to_ns,52850
ienc,cell_area_um2,30033.1
ienc,core_area_um2,74209.6
ienc,die_area_um2,79486.9
ienc,die_aspect_ratio,2.2
ienc,hold_slack_ns,-0.047861
ienc,period_ns,0.943
ienc,power_mw,117.863
ienc,setup_slack_ns,-0.325445
ienc,synth_cells,193505
