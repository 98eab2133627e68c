name,figure,value
olc_partition,bench_epoch_cycles,1998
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
