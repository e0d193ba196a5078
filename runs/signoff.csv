name,figure,value
ogm_mapper,bench_mesh_stamp_interval_x100,229
ogm_mapper,bench_stamp_interval_x100,200
ogm_mapper,bench_triangle_interval_x100,200
ogm_mapper,cell_area_um2,8636.4
ogm_mapper,core_area_um2,36954.5
ogm_mapper,die_area_um2,37807.1
ogm_mapper,excepted_endpoints,132
ogm_mapper,exceptions,7
ogm_mapper,hold_slack_ns,0.004629
ogm_mapper,max_delays_ns,0.938
ogm_mapper,period_ns,0.938
ogm_mapper,power_mw,84.462
ogm_mapper,setup_slack_ns,0.048415
ogm_mapper,synth_cells,46255
ogm_mapper,timed_endpoints,60130
ogm_mapper,wire_length_um,314255
ogm_mapper-eco1,bench_mesh_stamp_interval_x100,229
ogm_mapper-eco1,bench_stamp_interval_x100,200
ogm_mapper-eco1,bench_triangle_interval_x100,200
ogm_mapper-eco1,cell_area_um2,8725.85
ogm_mapper-eco1,core_area_um2,36954.5
ogm_mapper-eco1,die_area_um2,37807.1
ogm_mapper-eco1,excepted_endpoints,134
ogm_mapper-eco1,exceptions,7
ogm_mapper-eco1,hold_slack_ns,0.00457
ogm_mapper-eco1,max_delays_ns,0.938
ogm_mapper-eco1,period_ns,0.938
ogm_mapper-eco1,power_mw,84.6256
ogm_mapper-eco1,setup_slack_ns,0.047396
ogm_mapper-eco1,synth_cells,46443
ogm_mapper-eco1,timed_endpoints,60140
ogm_mapper-eco1,wire_length_um,315866
