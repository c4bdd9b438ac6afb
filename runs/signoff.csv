name,figure,value
vsc_slice,bench_latency_cycles,32
vsc_slice,bench_nearfield_voxels_per_cycle,0.712
vsc_slice,bench_voxels_per_cycle,8
vsc_slice,cell_area_um2,13160.4
vsc_slice,core_area_um2,33698.7
vsc_slice,die_area_um2,33698.7
vsc_slice,excepted_endpoints,0
vsc_slice,exceptions,4
vsc_slice,hold_slack_ns,0.012393
vsc_slice,period_ns,0.6896
vsc_slice,power_mw,116.904
vsc_slice,setup_slack_ns,0.016183
vsc_slice,synth_cells,62779
vsc_slice,timed_endpoints,85284
vsc_slice,wire_length_um,566408
vsc_top,bench_latency_cycles,32
vsc_top,bench_nearfield_voxels_per_cycle,0.712
vsc_top,bench_voxels_per_cycle,8
vsc_top,cell_area_um2,4024.44
vsc_top,core_area_um2,170716
vsc_top,die_area_um2,170716
vsc_top,excepted_endpoints,260
vsc_top,exceptions,12
vsc_top,hold_slack_ns,0.007069
vsc_top,max_delays_ns,32.0688
vsc_top,period_ns,0.6896
vsc_top,power_mw,502.685
vsc_top,setup_slack_ns,0.006879
vsc_top,synth_cells,16739
vsc_top,timed_endpoints,24430
vsc_top,wire_length_um,190602
vsc_top_eco,bench_latency_cycles,32
vsc_top_eco,bench_nearfield_voxels_per_cycle,0.712
vsc_top_eco,bench_voxels_per_cycle,8
vsc_top_eco,cell_area_um2,4292.89
vsc_top_eco,core_area_um2,170716
vsc_top_eco,die_area_um2,170716
vsc_top_eco,excepted_endpoints,260
vsc_top_eco,exceptions,12
vsc_top_eco,hold_slack_ns,0.00377
vsc_top_eco,max_delays_ns,32.0688
vsc_top_eco,period_ns,0.6896
vsc_top_eco,power_mw,620.491
vsc_top_eco,setup_slack_ns,0.019033
vsc_top_eco,synth_cells,16403
vsc_top_eco,timed_endpoints,24426
vsc_top_eco,wire_length_um,192323
