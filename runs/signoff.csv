name,figure,value
fantail_olc,bench_epoch_cycles,2000
fantail_olc,bench_words_per_channel_epoch,16
fantail_olc,cell_area_um2,402233
fantail_olc,core_area_um2,7.82192e+06
fantail_olc,die_area_um2,7.82192e+06
fantail_olc,excepted_endpoints,2422
fantail_olc,exceptions,20
fantail_olc,hold_slack_ns,0.100624
fantail_olc,max_delays_ns,68
fantail_olc,period_ns,8
fantail_olc,power_mw,155.659
fantail_olc,setup_slack_ns,0.609054
fantail_olc,synth_cells,20033
fantail_olc,timed_endpoints,17154
fantail_olc,wire_length_um,1.47236e+06
fantail_olc_eco1,bench_epoch_cycles,2000
fantail_olc_eco1,bench_words_per_channel_epoch,16
fantail_olc_eco1,cell_area_um2,403223
fantail_olc_eco1,core_area_um2,7.82192e+06
fantail_olc_eco1,die_area_um2,7.82192e+06
fantail_olc_eco1,excepted_endpoints,2420
fantail_olc_eco1,exceptions,20
fantail_olc_eco1,hold_slack_ns,0.101899
fantail_olc_eco1,max_delays_ns,68
fantail_olc_eco1,period_ns,8
fantail_olc_eco1,power_mw,155.768
fantail_olc_eco1,setup_slack_ns,0.59717
fantail_olc_eco1,synth_cells,20053
fantail_olc_eco1,timed_endpoints,17148
fantail_olc_eco1,wire_length_um,1.48017e+06
fantail_olc_eco2,bench_epoch_cycles,2000
fantail_olc_eco2,bench_words_per_channel_epoch,16
fantail_olc_eco2,cell_area_um2,408149
fantail_olc_eco2,core_area_um2,7.82192e+06
fantail_olc_eco2,die_area_um2,7.82192e+06
fantail_olc_eco2,excepted_endpoints,2424
fantail_olc_eco2,exceptions,20
fantail_olc_eco2,hold_slack_ns,0.101899
fantail_olc_eco2,max_delays_ns,68
fantail_olc_eco2,period_ns,8
fantail_olc_eco2,power_mw,155.864
fantail_olc_eco2,setup_slack_ns,0.597175
fantail_olc_eco2,synth_cells,19907
fantail_olc_eco2,timed_endpoints,17160
fantail_olc_eco2,wire_length_um,1.4868e+06
fantail_olc_eco3,bench_epoch_cycles,2000
fantail_olc_eco3,bench_words_per_channel_epoch,16
fantail_olc_eco3,cell_area_um2,409142
fantail_olc_eco3,core_area_um2,7.82192e+06
fantail_olc_eco3,die_area_um2,7.82192e+06
fantail_olc_eco3,excepted_endpoints,2194
fantail_olc_eco3,exceptions,20
fantail_olc_eco3,hold_slack_ns,0.093698
fantail_olc_eco3,max_delays_ns,68
fantail_olc_eco3,period_ns,8
fantail_olc_eco3,power_mw,116.949
fantail_olc_eco3,setup_slack_ns,0.586708
fantail_olc_eco3,synth_cells,19835
fantail_olc_eco3,timed_endpoints,17164
fantail_olc_eco3,wire_length_um,1.48014e+06
fantail_olc_f150,bench_epoch_cycles,2000
fantail_olc_f150,bench_sustained_from_ns,75158
fantail_olc_f150,bench_sustained_to_ns,143311
fantail_olc_f150,bench_words_per_channel_epoch,16
fantail_olc_f150,cell_area_um2,421202
fantail_olc_f150,core_area_um2,7.82192e+06
fantail_olc_f150,die_area_um2,7.82192e+06
fantail_olc_f150,excepted_endpoints,2464
fantail_olc_f150,exceptions,22
fantail_olc_f150,hold_slack_ns,0.106802
fantail_olc_f150,max_delays_ns,66.666
fantail_olc_f150,multicycles,3
fantail_olc_f150,period_ns,6.666
fantail_olc_f150,power_mw,162.913
fantail_olc_f150,setup_slack_ns,0.394103
fantail_olc_f150,synth_cells,20626
fantail_olc_f150,timed_endpoints,17228
fantail_olc_f150,wire_length_um,1.55937e+06
fantail_olc_lp,bench_epoch_cycles,2000
fantail_olc_lp,bench_words_per_channel_epoch,16
fantail_olc_lp,cell_area_um2,409142
fantail_olc_lp,core_area_um2,7.82192e+06
fantail_olc_lp,die_area_um2,7.82192e+06
fantail_olc_lp,excepted_endpoints,2424
fantail_olc_lp,exceptions,20
fantail_olc_lp,hold_slack_ns,0.093698
fantail_olc_lp,max_delays_ns,68
fantail_olc_lp,period_ns,8
fantail_olc_lp,power_mw,116.948
fantail_olc_lp,setup_slack_ns,0.586708
fantail_olc_lp,synth_cells,19908
fantail_olc_lp,timed_endpoints,17160
fantail_olc_lp,wire_length_um,1.47884e+06
fantail_olc_spares,bench_epoch_cycles,2000
fantail_olc_spares,bench_words_per_channel_epoch,16
fantail_olc_spares,cell_area_um2,408149
fantail_olc_spares,core_area_um2,7.82192e+06
fantail_olc_spares,die_area_um2,7.82192e+06
fantail_olc_spares,excepted_endpoints,2420
fantail_olc_spares,exceptions,20
fantail_olc_spares,hold_slack_ns,0.101899
fantail_olc_spares,max_delays_ns,68
fantail_olc_spares,period_ns,8
fantail_olc_spares,power_mw,155.849
fantail_olc_spares,setup_slack_ns,0.597174
fantail_olc_spares,synth_cells,20053
fantail_olc_spares,timed_endpoints,17148
fantail_olc_spares,wire_length_um,1.48407e+06
olc_partition,bench_epoch_cycles,2000
olc_partition,bench_words_per_channel_epoch,16
olc_partition,cell_area_um2,636078
olc_partition,core_area_um2,1.22568e+06
olc_partition,die_area_um2,1.25978e+06
olc_partition,excepted_endpoints,2886
olc_partition,exceptions,8
olc_partition,hold_slack_ns,0.069573
olc_partition,max_delays_ns,28
olc_partition,period_ns,8
olc_partition,power_mw,32.117
olc_partition,setup_slack_ns,1.28986
olc_partition,synth_cells,27200
olc_partition,timed_endpoints,27503
olc_partition,wire_length_um,1.73551e+06
olc_partition_eco1,bench_epoch_cycles,2000
olc_partition_eco1,bench_words_per_channel_epoch,16
olc_partition_eco1,cell_area_um2,634512
olc_partition_eco1,core_area_um2,1.22568e+06
olc_partition_eco1,die_area_um2,1.25978e+06
olc_partition_eco1,excepted_endpoints,2886
olc_partition_eco1,exceptions,8
olc_partition_eco1,hold_slack_ns,0.069412
olc_partition_eco1,max_delays_ns,28
olc_partition_eco1,period_ns,8
olc_partition_eco1,power_mw,32.1336
olc_partition_eco1,setup_slack_ns,0.762411
olc_partition_eco1,synth_cells,26968
olc_partition_eco1,timed_endpoints,27503
olc_partition_eco1,wire_length_um,1.73958e+06
olc_partition_f150,bench_epoch_cycles,2000
olc_partition_f150,bench_sustained_from_ns,75158
olc_partition_f150,bench_sustained_to_ns,143311
olc_partition_f150,bench_words_per_channel_epoch,16
olc_partition_f150,cell_area_um2,646364
olc_partition_f150,core_area_um2,1.22568e+06
olc_partition_f150,die_area_um2,1.25978e+06
olc_partition_f150,excepted_endpoints,2898
olc_partition_f150,exceptions,8
olc_partition_f150,hold_slack_ns,0.045025
olc_partition_f150,max_delays_ns,26.666
olc_partition_f150,period_ns,6.666
olc_partition_f150,power_mw,31.4475
olc_partition_f150,setup_slack_ns,0.250732
olc_partition_f150,synth_cells,27483
olc_partition_f150,timed_endpoints,27563
olc_partition_f150,wire_length_um,1.73263e+06
olc_partition_lp,bench_epoch_cycles,2000
olc_partition_lp,bench_words_per_channel_epoch,16
olc_partition_lp,cell_area_um2,644515
olc_partition_lp,core_area_um2,1.22568e+06
olc_partition_lp,die_area_um2,1.25978e+06
olc_partition_lp,excepted_endpoints,2898
olc_partition_lp,exceptions,8
olc_partition_lp,hold_slack_ns,0.066271
olc_partition_lp,max_delays_ns,28
olc_partition_lp,period_ns,8
olc_partition_lp,power_mw,22.433
olc_partition_lp,setup_slack_ns,1.07441
olc_partition_lp,synth_cells,27170
olc_partition_lp,timed_endpoints,27563
olc_partition_lp,wire_length_um,1.77832e+06
olc_partition_spares,bench_epoch_cycles,2000
olc_partition_spares,bench_words_per_channel_epoch,16
olc_partition_spares,cell_area_um2,640423
olc_partition_spares,core_area_um2,1.22568e+06
olc_partition_spares,die_area_um2,1.25978e+06
olc_partition_spares,excepted_endpoints,2886
olc_partition_spares,exceptions,8
olc_partition_spares,hold_slack_ns,0.06941
olc_partition_spares,max_delays_ns,28
olc_partition_spares,period_ns,8
olc_partition_spares,power_mw,32.1368
olc_partition_spares,setup_slack_ns,0.766152
olc_partition_spares,synth_cells,26968
olc_partition_spares,timed_endpoints,27503
olc_partition_spares,wire_length_um,1.74497e+06
