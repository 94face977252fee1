name,figure,value
sastamala_ifu,bench_cycles,4913
sastamala_ifu,bench_hit_latency_cycles,7
sastamala_ifu,bench_hits_per_cycle,4
sastamala_ifu,bench_power_from_ns,3014.3
sastamala_ifu,bench_power_to_ns,4419.8
sastamala_ifu,cell_area_um2,12527.5
sastamala_ifu,core_area_um2,46293.9
sastamala_ifu,die_area_um2,48221.8
sastamala_ifu,excepted_endpoints,10416
sastamala_ifu,exceptions,18
sastamala_ifu,hold_slack_ns,0.006698
sastamala_ifu,max_delays_ns,3.437
sastamala_ifu,period_ns,0.937
sastamala_ifu,power_mw,114.281
sastamala_ifu,setup_slack_ns,-0.010779
sastamala_ifu,synth_cells,59925
sastamala_ifu,timed_endpoints,162642
sastamala_ifu,wire_length_um,1.09157e+06
