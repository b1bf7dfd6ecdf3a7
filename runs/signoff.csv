name,figure,value
sgdma_tile,bench_age_limit_margin_cycles,0
sgdma_tile,bench_apb_access_cycles,75
sgdma_tile,bench_bist_cycles,3123
sgdma_tile,bench_bist_race_reads_answered,2
sgdma_tile,bench_bist_race_reads_refused,4
sgdma_tile,bench_bunched_credit_worst_tile_bytes_per_cycle,32
sgdma_tile,bench_colliding_then_illegal_tiles,8
sgdma_tile,bench_cycles,1295
sgdma_tile,bench_fenced_read_after_write_cycles,34
sgdma_tile,bench_idle_end_ns,1519.1
sgdma_tile,bench_idle_start_ns,1119.5
sgdma_tile,bench_late12_copy_steady_bytes_per_cycle,27.429
sgdma_tile,bench_late12_copy_worst_tile_bytes_per_cycle,28.444
sgdma_tile,bench_late20_copy_steady_bytes_per_cycle,21.333
sgdma_tile,bench_late20_copy_worst_tile_bytes_per_cycle,23.273
sgdma_tile,bench_late8_copy_steady_bytes_per_cycle,32
sgdma_tile,bench_late8_copy_worst_tile_bytes_per_cycle,32
sgdma_tile,bench_late9_copy_steady_bytes_per_cycle,30.72
sgdma_tile,bench_late9_copy_worst_tile_bytes_per_cycle,31.03
sgdma_tile,bench_late_credit_plans_compared,64
sgdma_tile,bench_late_credit_worst_tile_bytes_per_cycle,32
sgdma_tile,bench_late_memory_first_request_cycles,40
sgdma_tile,bench_late_memory_worst_tile_bytes_per_cycle,32
sgdma_tile,bench_mixed_stride_bytes,208896
sgdma_tile,bench_mixed_stride_cycles,929
sgdma_tile,bench_most_open_ahead,9
sgdma_tile,bench_open_words_peak,192
sgdma_tile,bench_pitch10_bf16_2x128_bytes_per_issue_cycle,10.67
sgdma_tile,bench_pitch10_bf16_2x128_issue_cycles,48
sgdma_tile,bench_pitch10_fp32_1x128_bytes_per_issue_cycle,32
sgdma_tile,bench_pitch10_fp32_1x128_issue_cycles,16
sgdma_tile,bench_pitch10_fp32_1x32_bytes_per_issue_cycle,32
sgdma_tile,bench_pitch10_fp32_1x32_issue_cycles,4
sgdma_tile,bench_pitch10_fp32_1x64_bytes_per_issue_cycle,32
sgdma_tile,bench_pitch10_fp32_1x64_issue_cycles,8
sgdma_tile,bench_pitch10_fp32_8x128_bytes_per_issue_cycle,32
sgdma_tile,bench_pitch10_fp32_8x128_issue_cycles,128
sgdma_tile,bench_pitch10_fp8_4x128_bytes_per_issue_cycle,4.57
sgdma_tile,bench_pitch10_fp8_4x128_issue_cycles,112
sgdma_tile,bench_pitch12_bf16_2x96_bytes_per_issue_cycle,6
sgdma_tile,bench_pitch12_bf16_2x96_issue_cycles,64
sgdma_tile,bench_pitch12_fp32_1x96_bytes_per_issue_cycle,12
sgdma_tile,bench_pitch12_fp32_1x96_issue_cycles,32
sgdma_tile,bench_protocol_cases_compared,10
sgdma_tile,bench_queue_accepted_when_full,257
sgdma_tile,bench_queue_fill_plans_compared,80
sgdma_tile,bench_queue_status_when_full,257
sgdma_tile,bench_r3_bytes_per_cycle,32
sgdma_tile,bench_r4_bytes_per_cycle,29.898
sgdma_tile,bench_r5_age_limit_margin_cycles,0
sgdma_tile,bench_r5_colliding_completion_cycles,238
sgdma_tile,bench_r5_tiles_with_both,8
sgdma_tile,bench_r5_words_at_write_latency,32834
sgdma_tile,bench_random_descriptors,240
sgdma_tile,bench_read_to_write_cycles,5
sgdma_tile,bench_reset_full_0_tiles,4
sgdma_tile,bench_reset_full_1_tiles,4
sgdma_tile,bench_reset_full_2_tiles,2
sgdma_tile,bench_reset_full_plans_compared,24
sgdma_tile,bench_reset_to_ready_cycles,19
sgdma_tile,bench_sem_writes_against_stream,7
sgdma_tile,bench_short_descriptor_cycles,221
sgdma_tile,bench_short_descriptors_per_cycle,0.434
sgdma_tile,bench_tile0_bytes_per_cycle,31.801
sgdma_tile,bench_tile1_bytes_per_cycle,31.801
sgdma_tile,bench_tile2_bytes_per_cycle,31.801
sgdma_tile,bench_tile3_bytes_per_cycle,31.801
sgdma_tile,bench_tile4_bytes_per_cycle,31.801
sgdma_tile,bench_tile5_bytes_per_cycle,31.801
sgdma_tile,bench_tile6_bytes_per_cycle,31.801
sgdma_tile,bench_tile7_bytes_per_cycle,31.801
sgdma_tile,bench_words_matched,81336
sgdma_tile,bench_workload_bytes_per_cycle,253.035
sgdma_tile,bench_workload_end_ns,1102.8
sgdma_tile,bench_workload_start_ns,241
sgdma_tile,bench_workload_worst_tile_bytes_per_cycle,31.801
sgdma_tile,bench_worst_tile,7
sgdma_tile,bench_worst_tile_bytes_per_cycle,29.403
sgdma_tile,cell_area_um2,10042
sgdma_tile,core_area_um2,16300.3
sgdma_tile,die_area_um2,16859.9
sgdma_tile,excepted_endpoints,0
sgdma_tile,exceptions,3
sgdma_tile,hold_slack_ns,0.011142
sgdma_tile,period_ns,0.666667
sgdma_tile,power_mw,10.6019
sgdma_tile,setup_slack_ns,0.01258
sgdma_tile,synth_cells,48670
sgdma_tile,timed_endpoints,90375
sgdma_tile,wire_length_um,613215
sgdma_tile_eco,bench_age_limit_margin_cycles,0
sgdma_tile_eco,bench_apb_access_cycles,75
sgdma_tile_eco,bench_bist_cycles,3123
sgdma_tile_eco,bench_bist_race_reads_answered,2
sgdma_tile_eco,bench_bist_race_reads_refused,4
sgdma_tile_eco,bench_bunched_credit_worst_tile_bytes_per_cycle,32
sgdma_tile_eco,bench_colliding_then_illegal_tiles,8
sgdma_tile_eco,bench_cycles,1295
sgdma_tile_eco,bench_fenced_read_after_write_cycles,34
sgdma_tile_eco,bench_idle_end_ns,1519.1
sgdma_tile_eco,bench_idle_start_ns,1119.5
sgdma_tile_eco,bench_late12_copy_steady_bytes_per_cycle,27.429
sgdma_tile_eco,bench_late12_copy_worst_tile_bytes_per_cycle,28.444
sgdma_tile_eco,bench_late20_copy_steady_bytes_per_cycle,21.333
sgdma_tile_eco,bench_late20_copy_worst_tile_bytes_per_cycle,23.273
sgdma_tile_eco,bench_late8_copy_steady_bytes_per_cycle,32
sgdma_tile_eco,bench_late8_copy_worst_tile_bytes_per_cycle,32
sgdma_tile_eco,bench_late9_copy_steady_bytes_per_cycle,30.72
sgdma_tile_eco,bench_late9_copy_worst_tile_bytes_per_cycle,31.03
sgdma_tile_eco,bench_late_credit_plans_compared,64
sgdma_tile_eco,bench_late_credit_worst_tile_bytes_per_cycle,32
sgdma_tile_eco,bench_late_memory_first_request_cycles,40
sgdma_tile_eco,bench_late_memory_worst_tile_bytes_per_cycle,32
sgdma_tile_eco,bench_mixed_stride_bytes,208896
sgdma_tile_eco,bench_mixed_stride_cycles,929
sgdma_tile_eco,bench_most_open_ahead,9
sgdma_tile_eco,bench_open_words_peak,192
sgdma_tile_eco,bench_pitch10_bf16_2x128_bytes_per_issue_cycle,10.67
sgdma_tile_eco,bench_pitch10_bf16_2x128_issue_cycles,48
sgdma_tile_eco,bench_pitch10_fp32_1x128_bytes_per_issue_cycle,32
sgdma_tile_eco,bench_pitch10_fp32_1x128_issue_cycles,16
sgdma_tile_eco,bench_pitch10_fp32_1x32_bytes_per_issue_cycle,32
sgdma_tile_eco,bench_pitch10_fp32_1x32_issue_cycles,4
sgdma_tile_eco,bench_pitch10_fp32_1x64_bytes_per_issue_cycle,32
sgdma_tile_eco,bench_pitch10_fp32_1x64_issue_cycles,8
sgdma_tile_eco,bench_pitch10_fp32_8x128_bytes_per_issue_cycle,32
sgdma_tile_eco,bench_pitch10_fp32_8x128_issue_cycles,128
sgdma_tile_eco,bench_pitch10_fp8_4x128_bytes_per_issue_cycle,4.57
sgdma_tile_eco,bench_pitch10_fp8_4x128_issue_cycles,112
sgdma_tile_eco,bench_pitch12_bf16_2x96_bytes_per_issue_cycle,6
sgdma_tile_eco,bench_pitch12_bf16_2x96_issue_cycles,64
sgdma_tile_eco,bench_pitch12_fp32_1x96_bytes_per_issue_cycle,12
sgdma_tile_eco,bench_pitch12_fp32_1x96_issue_cycles,32
sgdma_tile_eco,bench_protocol_cases_compared,10
sgdma_tile_eco,bench_queue_accepted_when_full,257
sgdma_tile_eco,bench_queue_fill_plans_compared,80
sgdma_tile_eco,bench_queue_status_when_full,257
sgdma_tile_eco,bench_r3_bytes_per_cycle,32
sgdma_tile_eco,bench_r4_bytes_per_cycle,29.898
sgdma_tile_eco,bench_r5_age_limit_margin_cycles,0
sgdma_tile_eco,bench_r5_colliding_completion_cycles,238
sgdma_tile_eco,bench_r5_tiles_with_both,8
sgdma_tile_eco,bench_r5_words_at_write_latency,32834
sgdma_tile_eco,bench_random_descriptors,240
sgdma_tile_eco,bench_read_to_write_cycles,5
sgdma_tile_eco,bench_reset_full_0_tiles,4
sgdma_tile_eco,bench_reset_full_1_tiles,4
sgdma_tile_eco,bench_reset_full_2_tiles,2
sgdma_tile_eco,bench_reset_full_plans_compared,24
sgdma_tile_eco,bench_reset_to_ready_cycles,19
sgdma_tile_eco,bench_sem_writes_against_stream,7
sgdma_tile_eco,bench_short_descriptor_cycles,221
sgdma_tile_eco,bench_short_descriptors_per_cycle,0.434
sgdma_tile_eco,bench_tile0_bytes_per_cycle,31.801
sgdma_tile_eco,bench_tile1_bytes_per_cycle,31.801
sgdma_tile_eco,bench_tile2_bytes_per_cycle,31.801
sgdma_tile_eco,bench_tile3_bytes_per_cycle,31.801
sgdma_tile_eco,bench_tile4_bytes_per_cycle,31.801
sgdma_tile_eco,bench_tile5_bytes_per_cycle,31.801
sgdma_tile_eco,bench_tile6_bytes_per_cycle,31.801
sgdma_tile_eco,bench_tile7_bytes_per_cycle,31.801
sgdma_tile_eco,bench_words_matched,81336
sgdma_tile_eco,bench_workload_bytes_per_cycle,253.035
sgdma_tile_eco,bench_workload_end_ns,1102.8
sgdma_tile_eco,bench_workload_start_ns,241
sgdma_tile_eco,bench_workload_worst_tile_bytes_per_cycle,31.801
sgdma_tile_eco,bench_worst_tile,7
sgdma_tile_eco,bench_worst_tile_bytes_per_cycle,29.403
sgdma_tile_eco,cell_area_um2,10055.5
sgdma_tile_eco,core_area_um2,16300.3
sgdma_tile_eco,die_area_um2,16859.9
sgdma_tile_eco,excepted_endpoints,0
sgdma_tile_eco,exceptions,3
sgdma_tile_eco,hold_slack_ns,0.011142
sgdma_tile_eco,period_ns,0.666667
sgdma_tile_eco,power_mw,10.6076
sgdma_tile_eco,setup_slack_ns,0.011932
sgdma_tile_eco,synth_cells,48298
sgdma_tile_eco,timed_endpoints,90375
sgdma_tile_eco,wire_length_um,614795
sgdma_tile_eco2,bench_age_limit_margin_cycles,0
sgdma_tile_eco2,bench_apb_access_cycles,75
sgdma_tile_eco2,bench_bist_cycles,3123
sgdma_tile_eco2,bench_bist_race_reads_answered,2
sgdma_tile_eco2,bench_bist_race_reads_refused,4
sgdma_tile_eco2,bench_bunched_credit_worst_tile_bytes_per_cycle,32
sgdma_tile_eco2,bench_colliding_then_illegal_tiles,8
sgdma_tile_eco2,bench_cycles,1295
sgdma_tile_eco2,bench_fenced_read_after_write_cycles,35
sgdma_tile_eco2,bench_idle_end_ns,1519.1
sgdma_tile_eco2,bench_idle_start_ns,1119.5
sgdma_tile_eco2,bench_late12_copy_steady_bytes_per_cycle,27.429
sgdma_tile_eco2,bench_late12_copy_worst_tile_bytes_per_cycle,28.444
sgdma_tile_eco2,bench_late20_copy_steady_bytes_per_cycle,21.333
sgdma_tile_eco2,bench_late20_copy_worst_tile_bytes_per_cycle,23.273
sgdma_tile_eco2,bench_late8_copy_steady_bytes_per_cycle,32
sgdma_tile_eco2,bench_late8_copy_worst_tile_bytes_per_cycle,32
sgdma_tile_eco2,bench_late9_copy_steady_bytes_per_cycle,30.72
sgdma_tile_eco2,bench_late9_copy_worst_tile_bytes_per_cycle,31.03
sgdma_tile_eco2,bench_late_credit_plans_compared,64
sgdma_tile_eco2,bench_late_credit_worst_tile_bytes_per_cycle,32
sgdma_tile_eco2,bench_late_memory_first_request_cycles,40
sgdma_tile_eco2,bench_late_memory_worst_tile_bytes_per_cycle,32
sgdma_tile_eco2,bench_mixed_stride_bytes,208896
sgdma_tile_eco2,bench_mixed_stride_cycles,929
sgdma_tile_eco2,bench_most_open_ahead,9
sgdma_tile_eco2,bench_open_words_peak,192
sgdma_tile_eco2,bench_pitch10_bf16_2x128_bytes_per_issue_cycle,10.67
sgdma_tile_eco2,bench_pitch10_bf16_2x128_issue_cycles,48
sgdma_tile_eco2,bench_pitch10_fp32_1x128_bytes_per_issue_cycle,32
sgdma_tile_eco2,bench_pitch10_fp32_1x128_issue_cycles,16
sgdma_tile_eco2,bench_pitch10_fp32_1x32_bytes_per_issue_cycle,32
sgdma_tile_eco2,bench_pitch10_fp32_1x32_issue_cycles,4
sgdma_tile_eco2,bench_pitch10_fp32_1x64_bytes_per_issue_cycle,32
sgdma_tile_eco2,bench_pitch10_fp32_1x64_issue_cycles,8
sgdma_tile_eco2,bench_pitch10_fp32_8x128_bytes_per_issue_cycle,32
sgdma_tile_eco2,bench_pitch10_fp32_8x128_issue_cycles,128
sgdma_tile_eco2,bench_pitch10_fp8_4x128_bytes_per_issue_cycle,4.57
sgdma_tile_eco2,bench_pitch10_fp8_4x128_issue_cycles,112
sgdma_tile_eco2,bench_pitch12_bf16_2x96_bytes_per_issue_cycle,6
sgdma_tile_eco2,bench_pitch12_bf16_2x96_issue_cycles,64
sgdma_tile_eco2,bench_pitch12_fp32_1x96_bytes_per_issue_cycle,12
sgdma_tile_eco2,bench_pitch12_fp32_1x96_issue_cycles,32
sgdma_tile_eco2,bench_protocol_cases_compared,10
sgdma_tile_eco2,bench_queue_accepted_when_full,257
sgdma_tile_eco2,bench_queue_fill_plans_compared,80
sgdma_tile_eco2,bench_queue_status_when_full,257
sgdma_tile_eco2,bench_r3_bytes_per_cycle,32
sgdma_tile_eco2,bench_r4_bytes_per_cycle,29.898
sgdma_tile_eco2,bench_r5_age_limit_margin_cycles,0
sgdma_tile_eco2,bench_r5_colliding_completion_cycles,238
sgdma_tile_eco2,bench_r5_tiles_with_both,8
sgdma_tile_eco2,bench_r5_words_at_write_latency,32834
sgdma_tile_eco2,bench_random_descriptors,240
sgdma_tile_eco2,bench_read_to_write_cycles,5
sgdma_tile_eco2,bench_reset_full_0_tiles,4
sgdma_tile_eco2,bench_reset_full_1_tiles,4
sgdma_tile_eco2,bench_reset_full_2_tiles,2
sgdma_tile_eco2,bench_reset_full_plans_compared,24
sgdma_tile_eco2,bench_reset_to_ready_cycles,19
sgdma_tile_eco2,bench_sem_writes_against_stream,7
sgdma_tile_eco2,bench_short_descriptor_cycles,221
sgdma_tile_eco2,bench_short_descriptors_per_cycle,0.434
sgdma_tile_eco2,bench_tile0_bytes_per_cycle,31.801
sgdma_tile_eco2,bench_tile1_bytes_per_cycle,31.801
sgdma_tile_eco2,bench_tile2_bytes_per_cycle,31.801
sgdma_tile_eco2,bench_tile3_bytes_per_cycle,31.801
sgdma_tile_eco2,bench_tile4_bytes_per_cycle,31.801
sgdma_tile_eco2,bench_tile5_bytes_per_cycle,31.801
sgdma_tile_eco2,bench_tile6_bytes_per_cycle,31.801
sgdma_tile_eco2,bench_tile7_bytes_per_cycle,31.801
sgdma_tile_eco2,bench_words_matched,81336
sgdma_tile_eco2,bench_workload_bytes_per_cycle,253.035
sgdma_tile_eco2,bench_workload_end_ns,1102.8
sgdma_tile_eco2,bench_workload_start_ns,241
sgdma_tile_eco2,bench_workload_worst_tile_bytes_per_cycle,31.801
sgdma_tile_eco2,bench_worst_tile,7
sgdma_tile_eco2,bench_worst_tile_bytes_per_cycle,29.403
sgdma_tile_eco2,cell_area_um2,10128.8
sgdma_tile_eco2,core_area_um2,16300.3
sgdma_tile_eco2,die_area_um2,16859.9
sgdma_tile_eco2,excepted_endpoints,0
sgdma_tile_eco2,exceptions,3
sgdma_tile_eco2,hold_slack_ns,0.011142
sgdma_tile_eco2,period_ns,0.666667
sgdma_tile_eco2,power_mw,10.6445
sgdma_tile_eco2,setup_slack_ns,0.013326
sgdma_tile_eco2,synth_cells,48864
sgdma_tile_eco2,timed_endpoints,90618
sgdma_tile_eco2,wire_length_um,618737
sgdma_top,bench_age_limit_margin_cycles,0
sgdma_top,bench_apb_access_cycles,75
sgdma_top,bench_bist_cycles,3123
sgdma_top,bench_bist_race_reads_answered,2
sgdma_top,bench_bist_race_reads_refused,4
sgdma_top,bench_bunched_credit_worst_tile_bytes_per_cycle,32
sgdma_top,bench_colliding_then_illegal_tiles,8
sgdma_top,bench_cycles,1295
sgdma_top,bench_fenced_read_after_write_cycles,34
sgdma_top,bench_idle_end_ns,1519.1
sgdma_top,bench_idle_start_ns,1119.5
sgdma_top,bench_late12_copy_steady_bytes_per_cycle,27.429
sgdma_top,bench_late12_copy_worst_tile_bytes_per_cycle,28.444
sgdma_top,bench_late20_copy_steady_bytes_per_cycle,21.333
sgdma_top,bench_late20_copy_worst_tile_bytes_per_cycle,23.273
sgdma_top,bench_late8_copy_steady_bytes_per_cycle,32
sgdma_top,bench_late8_copy_worst_tile_bytes_per_cycle,32
sgdma_top,bench_late9_copy_steady_bytes_per_cycle,30.72
sgdma_top,bench_late9_copy_worst_tile_bytes_per_cycle,31.03
sgdma_top,bench_late_credit_plans_compared,64
sgdma_top,bench_late_credit_worst_tile_bytes_per_cycle,32
sgdma_top,bench_late_memory_first_request_cycles,40
sgdma_top,bench_late_memory_worst_tile_bytes_per_cycle,32
sgdma_top,bench_mixed_stride_bytes,208896
sgdma_top,bench_mixed_stride_cycles,929
sgdma_top,bench_most_open_ahead,9
sgdma_top,bench_open_words_peak,192
sgdma_top,bench_pitch10_bf16_2x128_bytes_per_issue_cycle,10.67
sgdma_top,bench_pitch10_bf16_2x128_issue_cycles,48
sgdma_top,bench_pitch10_fp32_1x128_bytes_per_issue_cycle,32
sgdma_top,bench_pitch10_fp32_1x128_issue_cycles,16
sgdma_top,bench_pitch10_fp32_1x32_bytes_per_issue_cycle,32
sgdma_top,bench_pitch10_fp32_1x32_issue_cycles,4
sgdma_top,bench_pitch10_fp32_1x64_bytes_per_issue_cycle,32
sgdma_top,bench_pitch10_fp32_1x64_issue_cycles,8
sgdma_top,bench_pitch10_fp32_8x128_bytes_per_issue_cycle,32
sgdma_top,bench_pitch10_fp32_8x128_issue_cycles,128
sgdma_top,bench_pitch10_fp8_4x128_bytes_per_issue_cycle,4.57
sgdma_top,bench_pitch10_fp8_4x128_issue_cycles,112
sgdma_top,bench_pitch12_bf16_2x96_bytes_per_issue_cycle,6
sgdma_top,bench_pitch12_bf16_2x96_issue_cycles,64
sgdma_top,bench_pitch12_fp32_1x96_bytes_per_issue_cycle,12
sgdma_top,bench_pitch12_fp32_1x96_issue_cycles,32
sgdma_top,bench_protocol_cases_compared,10
sgdma_top,bench_queue_accepted_when_full,257
sgdma_top,bench_queue_fill_plans_compared,80
sgdma_top,bench_queue_status_when_full,257
sgdma_top,bench_r3_bytes_per_cycle,32
sgdma_top,bench_r4_bytes_per_cycle,29.898
sgdma_top,bench_r5_age_limit_margin_cycles,0
sgdma_top,bench_r5_colliding_completion_cycles,238
sgdma_top,bench_r5_tiles_with_both,8
sgdma_top,bench_r5_words_at_write_latency,32834
sgdma_top,bench_random_descriptors,240
sgdma_top,bench_read_to_write_cycles,5
sgdma_top,bench_reset_full_0_tiles,4
sgdma_top,bench_reset_full_1_tiles,4
sgdma_top,bench_reset_full_2_tiles,2
sgdma_top,bench_reset_full_plans_compared,24
sgdma_top,bench_reset_to_ready_cycles,19
sgdma_top,bench_sem_writes_against_stream,7
sgdma_top,bench_short_descriptor_cycles,221
sgdma_top,bench_short_descriptors_per_cycle,0.434
sgdma_top,bench_tile0_bytes_per_cycle,31.801
sgdma_top,bench_tile1_bytes_per_cycle,31.801
sgdma_top,bench_tile2_bytes_per_cycle,31.801
sgdma_top,bench_tile3_bytes_per_cycle,31.801
sgdma_top,bench_tile4_bytes_per_cycle,31.801
sgdma_top,bench_tile5_bytes_per_cycle,31.801
sgdma_top,bench_tile6_bytes_per_cycle,31.801
sgdma_top,bench_tile7_bytes_per_cycle,31.801
sgdma_top,bench_words_matched,81336
sgdma_top,bench_workload_bytes_per_cycle,253.035
sgdma_top,bench_workload_end_ns,1102.8
sgdma_top,bench_workload_start_ns,241
sgdma_top,bench_workload_worst_tile_bytes_per_cycle,31.801
sgdma_top,bench_worst_tile,7
sgdma_top,bench_worst_tile_bytes_per_cycle,29.403
sgdma_top,cell_area_um2,4436.84
sgdma_top,core_area_um2,201391
sgdma_top,die_area_um2,203412
sgdma_top,excepted_endpoints,888
sgdma_top,exceptions,16
sgdma_top,hold_slack_ns,0.010285
sgdma_top,max_delays_ns,5.66667
sgdma_top,period_ns,0.666667
sgdma_top,power_mw,135.972
sgdma_top,setup_slack_ns,0.017115
sgdma_top,synth_cells,16272
sgdma_top,timed_endpoints,75462
sgdma_top,wire_length_um,522334
sgdma_top_eco,bench_age_limit_margin_cycles,0
sgdma_top_eco,bench_apb_access_cycles,75
sgdma_top_eco,bench_bist_cycles,3123
sgdma_top_eco,bench_bist_race_reads_answered,2
sgdma_top_eco,bench_bist_race_reads_refused,4
sgdma_top_eco,bench_bunched_credit_worst_tile_bytes_per_cycle,32
sgdma_top_eco,bench_colliding_then_illegal_tiles,8
sgdma_top_eco,bench_cycles,1295
sgdma_top_eco,bench_fenced_read_after_write_cycles,34
sgdma_top_eco,bench_idle_end_ns,1519.1
sgdma_top_eco,bench_idle_start_ns,1119.5
sgdma_top_eco,bench_late12_copy_steady_bytes_per_cycle,27.429
sgdma_top_eco,bench_late12_copy_worst_tile_bytes_per_cycle,28.444
sgdma_top_eco,bench_late20_copy_steady_bytes_per_cycle,21.333
sgdma_top_eco,bench_late20_copy_worst_tile_bytes_per_cycle,23.273
sgdma_top_eco,bench_late8_copy_steady_bytes_per_cycle,32
sgdma_top_eco,bench_late8_copy_worst_tile_bytes_per_cycle,32
sgdma_top_eco,bench_late9_copy_steady_bytes_per_cycle,30.72
sgdma_top_eco,bench_late9_copy_worst_tile_bytes_per_cycle,31.03
sgdma_top_eco,bench_late_credit_plans_compared,64
sgdma_top_eco,bench_late_credit_worst_tile_bytes_per_cycle,32
sgdma_top_eco,bench_late_memory_first_request_cycles,40
sgdma_top_eco,bench_late_memory_worst_tile_bytes_per_cycle,32
sgdma_top_eco,bench_mixed_stride_bytes,208896
sgdma_top_eco,bench_mixed_stride_cycles,929
sgdma_top_eco,bench_most_open_ahead,9
sgdma_top_eco,bench_open_words_peak,192
sgdma_top_eco,bench_pitch10_bf16_2x128_bytes_per_issue_cycle,10.67
sgdma_top_eco,bench_pitch10_bf16_2x128_issue_cycles,48
sgdma_top_eco,bench_pitch10_fp32_1x128_bytes_per_issue_cycle,32
sgdma_top_eco,bench_pitch10_fp32_1x128_issue_cycles,16
sgdma_top_eco,bench_pitch10_fp32_1x32_bytes_per_issue_cycle,32
sgdma_top_eco,bench_pitch10_fp32_1x32_issue_cycles,4
sgdma_top_eco,bench_pitch10_fp32_1x64_bytes_per_issue_cycle,32
sgdma_top_eco,bench_pitch10_fp32_1x64_issue_cycles,8
sgdma_top_eco,bench_pitch10_fp32_8x128_bytes_per_issue_cycle,32
sgdma_top_eco,bench_pitch10_fp32_8x128_issue_cycles,128
sgdma_top_eco,bench_pitch10_fp8_4x128_bytes_per_issue_cycle,4.57
sgdma_top_eco,bench_pitch10_fp8_4x128_issue_cycles,112
sgdma_top_eco,bench_pitch12_bf16_2x96_bytes_per_issue_cycle,6
sgdma_top_eco,bench_pitch12_bf16_2x96_issue_cycles,64
sgdma_top_eco,bench_pitch12_fp32_1x96_bytes_per_issue_cycle,12
sgdma_top_eco,bench_pitch12_fp32_1x96_issue_cycles,32
sgdma_top_eco,bench_protocol_cases_compared,10
sgdma_top_eco,bench_queue_accepted_when_full,257
sgdma_top_eco,bench_queue_fill_plans_compared,80
sgdma_top_eco,bench_queue_status_when_full,257
sgdma_top_eco,bench_r3_bytes_per_cycle,32
sgdma_top_eco,bench_r4_bytes_per_cycle,29.898
sgdma_top_eco,bench_r5_age_limit_margin_cycles,0
sgdma_top_eco,bench_r5_colliding_completion_cycles,238
sgdma_top_eco,bench_r5_tiles_with_both,8
sgdma_top_eco,bench_r5_words_at_write_latency,32834
sgdma_top_eco,bench_random_descriptors,240
sgdma_top_eco,bench_read_to_write_cycles,5
sgdma_top_eco,bench_reset_full_0_tiles,4
sgdma_top_eco,bench_reset_full_1_tiles,4
sgdma_top_eco,bench_reset_full_2_tiles,2
sgdma_top_eco,bench_reset_full_plans_compared,24
sgdma_top_eco,bench_reset_to_ready_cycles,19
sgdma_top_eco,bench_sem_writes_against_stream,7
sgdma_top_eco,bench_short_descriptor_cycles,221
sgdma_top_eco,bench_short_descriptors_per_cycle,0.434
sgdma_top_eco,bench_tile0_bytes_per_cycle,31.801
sgdma_top_eco,bench_tile1_bytes_per_cycle,31.801
sgdma_top_eco,bench_tile2_bytes_per_cycle,31.801
sgdma_top_eco,bench_tile3_bytes_per_cycle,31.801
sgdma_top_eco,bench_tile4_bytes_per_cycle,31.801
sgdma_top_eco,bench_tile5_bytes_per_cycle,31.801
sgdma_top_eco,bench_tile6_bytes_per_cycle,31.801
sgdma_top_eco,bench_tile7_bytes_per_cycle,31.801
sgdma_top_eco,bench_words_matched,81336
sgdma_top_eco,bench_workload_bytes_per_cycle,253.035
sgdma_top_eco,bench_workload_end_ns,1102.8
sgdma_top_eco,bench_workload_start_ns,241
sgdma_top_eco,bench_workload_worst_tile_bytes_per_cycle,31.801
sgdma_top_eco,bench_worst_tile,7
sgdma_top_eco,bench_worst_tile_bytes_per_cycle,29.403
sgdma_top_eco,cell_area_um2,4437.42
sgdma_top_eco,core_area_um2,201391
sgdma_top_eco,die_area_um2,203412
sgdma_top_eco,excepted_endpoints,888
sgdma_top_eco,exceptions,16
sgdma_top_eco,hold_slack_ns,0.010285
sgdma_top_eco,max_delays_ns,5.66667
sgdma_top_eco,period_ns,0.666667
sgdma_top_eco,power_mw,136.018
sgdma_top_eco,setup_slack_ns,0.017115
sgdma_top_eco,synth_cells,16259
sgdma_top_eco,timed_endpoints,75462
sgdma_top_eco,wire_length_um,522371
sgdma_top_eco2,bench_age_limit_margin_cycles,0
sgdma_top_eco2,bench_apb_access_cycles,75
sgdma_top_eco2,bench_bist_cycles,3123
sgdma_top_eco2,bench_bist_race_reads_answered,2
sgdma_top_eco2,bench_bist_race_reads_refused,4
sgdma_top_eco2,bench_bunched_credit_worst_tile_bytes_per_cycle,32
sgdma_top_eco2,bench_colliding_then_illegal_tiles,8
sgdma_top_eco2,bench_cycles,1295
sgdma_top_eco2,bench_fenced_read_after_write_cycles,35
sgdma_top_eco2,bench_idle_end_ns,1519.1
sgdma_top_eco2,bench_idle_start_ns,1119.5
sgdma_top_eco2,bench_late12_copy_steady_bytes_per_cycle,27.429
sgdma_top_eco2,bench_late12_copy_worst_tile_bytes_per_cycle,28.444
sgdma_top_eco2,bench_late20_copy_steady_bytes_per_cycle,21.333
sgdma_top_eco2,bench_late20_copy_worst_tile_bytes_per_cycle,23.273
sgdma_top_eco2,bench_late8_copy_steady_bytes_per_cycle,32
sgdma_top_eco2,bench_late8_copy_worst_tile_bytes_per_cycle,32
sgdma_top_eco2,bench_late9_copy_steady_bytes_per_cycle,30.72
sgdma_top_eco2,bench_late9_copy_worst_tile_bytes_per_cycle,31.03
sgdma_top_eco2,bench_late_credit_plans_compared,64
sgdma_top_eco2,bench_late_credit_worst_tile_bytes_per_cycle,32
sgdma_top_eco2,bench_late_memory_first_request_cycles,40
sgdma_top_eco2,bench_late_memory_worst_tile_bytes_per_cycle,32
sgdma_top_eco2,bench_mixed_stride_bytes,208896
sgdma_top_eco2,bench_mixed_stride_cycles,929
sgdma_top_eco2,bench_most_open_ahead,9
sgdma_top_eco2,bench_open_words_peak,192
sgdma_top_eco2,bench_pitch10_bf16_2x128_bytes_per_issue_cycle,10.67
sgdma_top_eco2,bench_pitch10_bf16_2x128_issue_cycles,48
sgdma_top_eco2,bench_pitch10_fp32_1x128_bytes_per_issue_cycle,32
sgdma_top_eco2,bench_pitch10_fp32_1x128_issue_cycles,16
sgdma_top_eco2,bench_pitch10_fp32_1x32_bytes_per_issue_cycle,32
sgdma_top_eco2,bench_pitch10_fp32_1x32_issue_cycles,4
sgdma_top_eco2,bench_pitch10_fp32_1x64_bytes_per_issue_cycle,32
sgdma_top_eco2,bench_pitch10_fp32_1x64_issue_cycles,8
sgdma_top_eco2,bench_pitch10_fp32_8x128_bytes_per_issue_cycle,32
sgdma_top_eco2,bench_pitch10_fp32_8x128_issue_cycles,128
sgdma_top_eco2,bench_pitch10_fp8_4x128_bytes_per_issue_cycle,4.57
sgdma_top_eco2,bench_pitch10_fp8_4x128_issue_cycles,112
sgdma_top_eco2,bench_pitch12_bf16_2x96_bytes_per_issue_cycle,6
sgdma_top_eco2,bench_pitch12_bf16_2x96_issue_cycles,64
sgdma_top_eco2,bench_pitch12_fp32_1x96_bytes_per_issue_cycle,12
sgdma_top_eco2,bench_pitch12_fp32_1x96_issue_cycles,32
sgdma_top_eco2,bench_protocol_cases_compared,10
sgdma_top_eco2,bench_queue_accepted_when_full,257
sgdma_top_eco2,bench_queue_fill_plans_compared,80
sgdma_top_eco2,bench_queue_status_when_full,257
sgdma_top_eco2,bench_r3_bytes_per_cycle,32
sgdma_top_eco2,bench_r4_bytes_per_cycle,29.898
sgdma_top_eco2,bench_r5_age_limit_margin_cycles,0
sgdma_top_eco2,bench_r5_colliding_completion_cycles,238
sgdma_top_eco2,bench_r5_tiles_with_both,8
sgdma_top_eco2,bench_r5_words_at_write_latency,32834
sgdma_top_eco2,bench_random_descriptors,240
sgdma_top_eco2,bench_read_to_write_cycles,5
sgdma_top_eco2,bench_reset_full_0_tiles,4
sgdma_top_eco2,bench_reset_full_1_tiles,4
sgdma_top_eco2,bench_reset_full_2_tiles,2
sgdma_top_eco2,bench_reset_full_plans_compared,24
sgdma_top_eco2,bench_reset_to_ready_cycles,19
sgdma_top_eco2,bench_sem_writes_against_stream,7
sgdma_top_eco2,bench_short_descriptor_cycles,221
sgdma_top_eco2,bench_short_descriptors_per_cycle,0.434
sgdma_top_eco2,bench_tile0_bytes_per_cycle,31.801
sgdma_top_eco2,bench_tile1_bytes_per_cycle,31.801
sgdma_top_eco2,bench_tile2_bytes_per_cycle,31.801
sgdma_top_eco2,bench_tile3_bytes_per_cycle,31.801
sgdma_top_eco2,bench_tile4_bytes_per_cycle,31.801
sgdma_top_eco2,bench_tile5_bytes_per_cycle,31.801
sgdma_top_eco2,bench_tile6_bytes_per_cycle,31.801
sgdma_top_eco2,bench_tile7_bytes_per_cycle,31.801
sgdma_top_eco2,bench_words_matched,81336
sgdma_top_eco2,bench_workload_bytes_per_cycle,253.035
sgdma_top_eco2,bench_workload_end_ns,1102.8
sgdma_top_eco2,bench_workload_start_ns,241
sgdma_top_eco2,bench_workload_worst_tile_bytes_per_cycle,31.801
sgdma_top_eco2,bench_worst_tile,7
sgdma_top_eco2,bench_worst_tile_bytes_per_cycle,29.403
sgdma_top_eco2,cell_area_um2,4440.37
sgdma_top_eco2,core_area_um2,201391
sgdma_top_eco2,die_area_um2,203412
sgdma_top_eco2,excepted_endpoints,890
sgdma_top_eco2,exceptions,15
sgdma_top_eco2,hold_slack_ns,0.010259
sgdma_top_eco2,max_delays_ns,5.66667
sgdma_top_eco2,period_ns,0.666667
sgdma_top_eco2,power_mw,136.32
sgdma_top_eco2,setup_slack_ns,0.017233
sgdma_top_eco2,synth_cells,16076
sgdma_top_eco2,timed_endpoints,75467
sgdma_top_eco2,wire_length_um,523604
