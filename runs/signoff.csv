name,figure,value
kgrid,bench_cycles,56490
kgrid,bench_sparse_throughput_pct,141.03
kgrid,bench_throughput_pct,100.5
kgrid,cell_area_um2,8669.09
kgrid,core_area_um2,24056.2
kgrid,die_area_um2,24744.7
kgrid,excepted_endpoints,0
kgrid,exceptions,2
kgrid,hold_slack_ns,0.004125
kgrid,period_ns,0.943
kgrid,power_mw,90.8805
kgrid,setup_slack_ns,0.011549
kgrid,synth_cells,62395
kgrid,timed_endpoints,31754
kgrid,wire_length_um,350240
kgrid_eco01,bench_cycles,56490
kgrid_eco01,bench_sparse_throughput_pct,141.03
kgrid_eco01,bench_throughput_pct,100.5
kgrid_eco01,cell_area_um2,8669.62
kgrid_eco01,core_area_um2,24056.2
kgrid_eco01,die_area_um2,24744.7
kgrid_eco01,excepted_endpoints,0
kgrid_eco01,exceptions,2
kgrid_eco01,hold_slack_ns,0.005005
kgrid_eco01,period_ns,0.943
kgrid_eco01,power_mw,90.8832
kgrid_eco01,setup_slack_ns,0.011472
kgrid_eco01,synth_cells,62534
kgrid_eco01,timed_endpoints,31754
kgrid_eco01,wire_length_um,350441
kgrid_eco02,bench_cycles,56490
kgrid_eco02,bench_sparse_throughput_pct,141.03
kgrid_eco02,bench_throughput_pct,100.5
kgrid_eco02,cell_area_um2,8669.91
kgrid_eco02,core_area_um2,24056.2
kgrid_eco02,die_area_um2,24744.7
kgrid_eco02,excepted_endpoints,0
kgrid_eco02,exceptions,2
kgrid_eco02,hold_slack_ns,0.004455
kgrid_eco02,period_ns,0.943
kgrid_eco02,power_mw,90.8834
kgrid_eco02,setup_slack_ns,0.011472
kgrid_eco02,synth_cells,63124
kgrid_eco02,timed_endpoints,31754
kgrid_eco02,wire_length_um,350480
