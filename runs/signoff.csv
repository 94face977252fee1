name,figure,value
sastamala_ifu,bench_cycles,4913
sastamala_ifu,bench_hit_latency_cycles,7
sastamala_ifu,bench_hits_per_cycle,4
sastamala_ifu,bench_power_from_ns,3014.3
sastamala_ifu,bench_power_to_ns,4419.8
