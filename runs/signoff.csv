name,figure,value
cuesta_jta,bench_bin_latency,231
cuesta_jta,bench_cw_cycles_528,132
cuesta_jta,bench_cw_cycles_544,135.9
cuesta_jta,bench_stream_end_ns,212524
cuesta_jta,bench_stream_start_ns,2574.1
cuesta_jta,cell_area_um2,805352
cuesta_jta,core_area_um2,2.7263e+06
cuesta_jta,die_area_um2,2.80053e+06
cuesta_jta,excepted_endpoints,748
cuesta_jta,exceptions,34
cuesta_jta,hold_slack_ns,0.050206
cuesta_jta,max_delays_ns,34.8021
cuesta_jta,period_ns,7.5294
cuesta_jta,power_mw,81.0244
cuesta_jta,setup_slack_ns,0.084572
cuesta_jta,synth_cells,34060
cuesta_jta,timed_endpoints,28213
cuesta_jta,wire_length_um,3.32439e+06
cuesta_jta_gated,bench_bin_latency,231
cuesta_jta_gated,bench_cw_cycles_528,132
cuesta_jta_gated,bench_cw_cycles_544,135.9
cuesta_jta_gated,bench_stream_end_ns,212524
cuesta_jta_gated,bench_stream_start_ns,2574.1
cuesta_jta_gated,cell_area_um2,767987
cuesta_jta_gated,core_area_um2,2.7263e+06
cuesta_jta_gated,die_area_um2,2.80053e+06
cuesta_jta_gated,excepted_endpoints,752
cuesta_jta_gated,exceptions,34
cuesta_jta_gated,hold_slack_ns,0.047819
cuesta_jta_gated,max_delays_ns,34.8021
cuesta_jta_gated,period_ns,7.5294
cuesta_jta_gated,power_mw,67.2065
cuesta_jta_gated,setup_slack_ns,0.405321
cuesta_jta_gated,synth_cells,27551
cuesta_jta_gated,timed_endpoints,29949
cuesta_jta_gated,wire_length_um,3.22982e+06
cuesta_jta_mends,bench_bin_latency,231
cuesta_jta_mends,bench_cw_cycles_528,132
cuesta_jta_mends,bench_cw_cycles_544,135.9
cuesta_jta_mends,bench_stream_end_ns,212524
cuesta_jta_mends,bench_stream_start_ns,2574.1
cuesta_jta_mends,cell_area_um2,782099
cuesta_jta_mends,core_area_um2,2.7263e+06
cuesta_jta_mends,die_area_um2,2.80053e+06
cuesta_jta_mends,excepted_endpoints,752
cuesta_jta_mends,exceptions,34
cuesta_jta_mends,hold_slack_ns,0.036899
cuesta_jta_mends,max_delays_ns,34.8021
cuesta_jta_mends,period_ns,7.5294
cuesta_jta_mends,power_mw,67.7479
cuesta_jta_mends,setup_slack_ns,0.480263
cuesta_jta_mends,synth_cells,28094
cuesta_jta_mends,timed_endpoints,29815
cuesta_jta_mends,wire_length_um,3.23887e+06
cuesta_jta_saturation,bench_bin_latency,231
cuesta_jta_saturation,bench_cw_cycles_528,132
cuesta_jta_saturation,bench_cw_cycles_544,135.9
cuesta_jta_saturation,bench_stream_end_ns,212524
cuesta_jta_saturation,bench_stream_start_ns,2574.1
cuesta_jta_saturation,cell_area_um2,809110
cuesta_jta_saturation,core_area_um2,2.7263e+06
cuesta_jta_saturation,die_area_um2,2.80053e+06
cuesta_jta_saturation,excepted_endpoints,752
cuesta_jta_saturation,exceptions,34
cuesta_jta_saturation,hold_slack_ns,0.048858
cuesta_jta_saturation,max_delays_ns,34.8021
cuesta_jta_saturation,period_ns,7.5294
cuesta_jta_saturation,power_mw,81.4322
cuesta_jta_saturation,setup_slack_ns,0.079202
cuesta_jta_saturation,synth_cells,34370
cuesta_jta_saturation,timed_endpoints,28375
cuesta_jta_saturation,wire_length_um,3.37011e+06
cuesta_jta_spares,bench_bin_latency,231
cuesta_jta_spares,bench_cw_cycles_528,132
cuesta_jta_spares,bench_cw_cycles_544,135.9
cuesta_jta_spares,bench_stream_end_ns,212524
cuesta_jta_spares,bench_stream_start_ns,2574.1
cuesta_jta_spares,cell_area_um2,782099
cuesta_jta_spares,core_area_um2,2.7263e+06
cuesta_jta_spares,die_area_um2,2.80053e+06
cuesta_jta_spares,excepted_endpoints,752
cuesta_jta_spares,exceptions,34
cuesta_jta_spares,hold_slack_ns,0.036899
cuesta_jta_spares,max_delays_ns,34.8021
cuesta_jta_spares,period_ns,7.5294
cuesta_jta_spares,power_mw,67.4062
cuesta_jta_spares,setup_slack_ns,0.497293
cuesta_jta_spares,synth_cells,27551
cuesta_jta_spares,timed_endpoints,29941
cuesta_jta_spares,wire_length_um,3.23338e+06
cuesta_jta_uncorrectable,bench_bin_latency,231
cuesta_jta_uncorrectable,bench_cw_cycles_528,132
cuesta_jta_uncorrectable,bench_cw_cycles_544,135.9
cuesta_jta_uncorrectable,bench_stream_end_ns,212524
cuesta_jta_uncorrectable,bench_stream_start_ns,2574.1
cuesta_jta_uncorrectable,cell_area_um2,782099
cuesta_jta_uncorrectable,core_area_um2,2.7263e+06
cuesta_jta_uncorrectable,die_area_um2,2.80053e+06
cuesta_jta_uncorrectable,excepted_endpoints,756
cuesta_jta_uncorrectable,exceptions,34
cuesta_jta_uncorrectable,hold_slack_ns,0.036899
cuesta_jta_uncorrectable,max_delays_ns,34.8021
cuesta_jta_uncorrectable,period_ns,7.5294
cuesta_jta_uncorrectable,power_mw,67.4196
cuesta_jta_uncorrectable,setup_slack_ns,0.497295
cuesta_jta_uncorrectable,synth_cells,27610
cuesta_jta_uncorrectable,timed_endpoints,29959
cuesta_jta_uncorrectable,wire_length_um,3.23574e+06
