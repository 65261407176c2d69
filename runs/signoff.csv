name,figure,value
pcl_slice,bench_cycles_per_packet,2.5
pcl_slice,bench_cycles_per_packet_w_off,5
pcl_slice,bench_peak_end_ns,66885.1
pcl_slice,bench_peak_start_ns,59733.4
pcl_slice,cell_area_um2,11955.8
pcl_slice,core_area_um2,39545.7
pcl_slice,die_area_um2,41386.5
pcl_slice,excepted_endpoints,18
pcl_slice,exceptions,9
pcl_slice,hold_slack_ns,0.00435
pcl_slice,max_delays_ns,0.943
pcl_slice,period_ns,0.943
pcl_slice,power_mw,117.864
pcl_slice,setup_slack_ns,0.012551
pcl_slice,synth_cells,60320
pcl_slice,timed_endpoints,75980
pcl_slice,wire_length_um,858713
