name,figure,value
wgu_partition,bench_tile_cycles,512
wgu_partition,bench_tile_cycles_2to4,264
wgu_partition,bench_tile_cycles_2to4_max,264
wgu_partition,bench_tile_cycles_sparse,264
wgu_partition,cell_area_um2,11344.6
wgu_partition,core_area_um2,34891.2
wgu_partition,die_area_um2,35709.6
wgu_partition,excepted_endpoints,0
wgu_partition,exceptions,2
wgu_partition,hold_slack_ns,0.010098
wgu_partition,period_ns,1
wgu_partition,power_mw,89.0056
wgu_partition,setup_slack_ns,-0.023742
wgu_partition,synth_cells,63221
wgu_partition,timed_endpoints,45105
wgu_partition,wire_length_um,562357
wgu_top,bench_tile_cycles,512
wgu_top,bench_tile_cycles_2to4,264
wgu_top,bench_tile_cycles_sparse,264
wgu_top,cell_area_um2,7227.44
wgu_top,core_area_um2,309843
wgu_top,die_area_um2,310351
wgu_top,excepted_endpoints,1124
wgu_top,exceptions,10
wgu_top,hold_slack_ns,-0.014711
wgu_top,max_delays_ns,1
wgu_top,period_ns,1
wgu_top,power_mw,735.14
wgu_top,setup_slack_ns,0.012132
wgu_top,synth_cells,31868
wgu_top,timed_endpoints,40134
wgu_top,wire_length_um,1.10949e+06
