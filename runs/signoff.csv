name,figure,value
spm_tile-func,bench_cycles,2000
spm_tile-func,bench_power_from_ns,8.94
spm_tile-func,bench_power_to_ns,1885.29
spm_tile-func,cell_area_um2,4446.14
spm_tile-func,core_area_um2,6473.81
spm_tile-func,die_area_um2,6826.06
spm_tile-func,excepted_endpoints,0
spm_tile-func,exceptions,3
spm_tile-func,hold_slack_ns,0.012021
spm_tile-func,period_ns,0.941
spm_tile-func,power_mw,25.6398
spm_tile-func,setup_slack_ns,0.003204
spm_tile-func,synth_cells,29482
spm_tile-func,timed_endpoints,19725
spm_tile-func,wire_length_um,186554
spm_tile-shift,bench_cycles,2000
spm_tile-shift,bench_power_from_ns,97.394
spm_tile-shift,bench_power_to_ns,379.694
spm_tile-shift,cell_area_um2,4446.14
spm_tile-shift,core_area_um2,6473.81
spm_tile-shift,die_area_um2,6826.06
spm_tile-shift,excepted_endpoints,0
spm_tile-shift,exceptions,3
spm_tile-shift,hold_slack_ns,0.012021
spm_tile-shift,period_ns,0.941
spm_tile-shift,power_mw,5.88583
spm_tile-shift,setup_slack_ns,0.003204
spm_tile-shift,synth_cells,29482
spm_tile-shift,timed_endpoints,19725
spm_tile-shift,wire_length_um,186554
spm_top-func,bench_latency_cycles,14
spm_top-func,bench_power_from_ns,932.061
spm_top-func,bench_power_to_ns,3284.56
spm_top-func,bench_sectors_per_crossing,26.57
spm_top-func,cell_area_um2,3184.46
spm_top-func,core_area_um2,77670.1
spm_top-func,die_area_um2,78308
spm_top-func,excepted_endpoints,3894
spm_top-func,exceptions,15
spm_top-func,hold_slack_ns,0.00301
spm_top-func,max_delays_ns,28.441
spm_top-func,period_ns,0.941
spm_top-func,power_mw,225.487
spm_top-func,setup_slack_ns,0.008416
spm_top-func,synth_cells,14871
spm_top-func,timed_endpoints,36787
spm_top-func,wire_length_um,328879
spm_top-shift,bench_latency_cycles,14
spm_top-shift,bench_power_from_ns,10625.6
spm_top-shift,bench_power_to_ns,11825.6
spm_top-shift,bench_sectors_per_crossing,26.57
spm_top-shift,cell_area_um2,3184.46
spm_top-shift,core_area_um2,77670.1
spm_top-shift,die_area_um2,78308
spm_top-shift,excepted_endpoints,3894
spm_top-shift,exceptions,15
spm_top-shift,hold_slack_ns,0.00301
spm_top-shift,max_delays_ns,28.441
spm_top-shift,period_ns,0.941
spm_top-shift,power_mw,53.5069
spm_top-shift,setup_slack_ns,0.008416
spm_top-shift,synth_cells,14871
spm_top-shift,timed_endpoints,36787
spm_top-shift,wire_length_um,328879
