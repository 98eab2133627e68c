Release 1.5's RTL at 6.666 ns
=============================

Runs of 2026-12-26, 09:45 to 10:45 UTC, at the commit that adds this record: ``make place final
LEVEL=olc_partition_f150_base THREADS=8``, ``make place final LEVEL=fantail_olc_f150_base THREADS=8``
and ``make path_classes`` on both levels. Release 1.5's RTL (revision 4 with the low-power patch,
``build/eco3/src``) with the low-power levels' flow and settings, the constraints at 6.666 ns
(``constraints/*_f150_base.sdc``), the top on the partition's views from the same run.

Partition
---------

The partition reached its final database: setup +0.152 ns, hold +0.203 ns (slow) and +0.031 ns
(fast), 32,894 cells, 65.5% of the free core (``reports/final.txt``). The worst paths are the
asynchronous reset's recovery (a chain of repair buffers from the reset synchronizer) and
``rsp_out``. Register slacks at the slow corner on the final database (``flow/spares/path_slack.tcl``):
5,941 data pins, median 3.10 ns, tenth percentile 0.95 ns.

Top
---

The top reached its repaired placement (setup -0.686 ns, TNS -81.7 ns after repair, hold -0.022 ns
after repair at global routing; 23,730 cells; 34.3% of the arm's free area) and stopped at global
routing with 9 gcell edges over capacity, all between x = 2,297 and 2,844 um and y = 245 and 497 um,
beside the bias estimator's SRAMs (``reports/congestion.rpt``). Flat timing was not run, since
there is no routed top.

Path classes after the clock tree
---------------------------------

``reports/path_classes.txt`` of each level (placement parasitics; endpoints within 0.5 ns of
failing; each endpoint once).

Partition (``build/olc_partition_f150_base``, after ``10_cts``)::

  Setup at the slow corner, endpoints within 0.5 ns of failing
  class             worst_ns   failing   within  worst_path
  stream_port              -         0        0
  sram_read                -         0        0
  sram_write           0.345         0        2  part_id[1] -> u_coef_sram.u_macro/A_MEN
  partition_pin        0.191         0       48  u_request_slave.rsp_out_data[1]$_DFF_P_/Q -> rsp_out_data[1]
  sample_port              -         0        0
  apb_port                 -         0        0
  clock_gate           0.322         0        6  gen_channel[5].u_channel.u_correlator.s5_zero$_DFF_P_/Q -> gen_channel[5].u_channel.u_correlator.u_high_gate.u_cell/GATE
  reset                    -         0        0
  accumulator          0.393         0        9  gen_channel[2].u_channel.active_spacing[3]$_DFF_PN0_/Q -> gen_channel[2].u_channel.u_correlator.s4_chips[5]$_DFF_P_/D
  nco                  0.318         0        9  gen_channel[2].u_channel.u_registers.cfg_enable$_DFF_PN0_/Q -> gen_channel[2].u_channel.u_carrier_nco.phase[31]$_DFF_P_/D
  cordic                   -         0        0
  bias_filter              -         0        0
  dump_path            0.344         0        8  u_drain.position[0]$_DFFE_PN0P_/Q -> u_drain.sram_din[21]$_DFF_P_/D
  coefficients             -         0        0
  register_file            -         0        0
  other                0.429         0        3  u_input.request_addr[3]$_DFF_P_/Q -> u_request_slave.register_data1[0]$_DFF_P_/D
  
  Hold at the fast corner, endpoints within 0.5 ns of failing
  class             worst_ns   failing   within  worst_path
  stream_port              -         0        0
  sram_read                -         0        0
  sram_write           0.100         0      215  u_drain.sram_addr[3]$_DFF_P_/Q -> u_dump_sram0.u_macro/A_ADDR[3]
  partition_pin        0.090         0      116  u_request_slave.rsp_out_data[2]$_DFF_P_/Q -> rsp_out_data[2]
  sample_port          0.102         0       14  smp_data[9] -> u_input.s3_data[9]$_DFF_P_/D
  apb_port                 -         0        0
  clock_gate           0.442         0        6  gen_channel[2].u_channel.u_correlator.s5_restart$_DFF_PN0_/Q -> gen_channel[2].u_channel.u_correlator.u_dump_gate.u_cell/GATE
  reset                0.327         0       58  u_reset_sync/held$_DFF_PN0_/Q -> gen_channel[1].u_channel.u_registers.code_phase[22]$_DFF_PN0_/RESET_B
  accumulator          0.100         0     6868  gen_channel[5].u_channel.u_correlator.low[0][1]$_DFF_P_/Q -> gen_channel[5].u_channel.u_correlator.dump_low[0][1]$_DFF_P_/D
  nco                  0.102         0     1620  gen_channel[4].u_channel.u_carrier_nco.frequency[3]$_DFF_P_/Q -> gen_channel[4].u_channel.u_code_nco.rate[0]$_DFF_P_/SCD
  cordic                   -         0        0
  bias_filter              -         0        0
  dump_path            0.122         0      168  gen_channel[2].u_channel.u_correlator.dump_low[10][11]$_DFF_P_/Q -> u_drain.position[3]$_DFFE_PN0P_/SCD
  coefficients         0.100         0     1432  gen_channel[5].u_channel.u_carrier_nco.frequency[2]$_DFF_P_/Q -> gen_channel[5].u_channel.u_registers.missed[8]$_DFFE_PN0P_/SCD
  register_file            -         0        0
  other                0.103         0      836  gen_channel[3].u_channel.u_code_nco.chips[6]$_DFF_P_/Q -> gen_channel[3].u_channel.active_slot[3]$_DFF_PN0_/SCD
  

Top (``build/fantail_olc_f150_base``, after ``11_repair``)::

  Setup at the slow corner, endpoints within 0.5 ns of failing
  class             worst_ns   failing   within  worst_path
  stream_port          0.254         0       52  dump_tready -> u_dump_queue.dump_tdata[59]$_DFFE_PN0P_/D
  sram_read           -0.673       129      138  u_dump_queue.u_sram1.u_macro/A_DOUT[16] -> u_dump_queue.u_sram1.dout_q[16]$_DFF_P_/D
  sram_write               -         0        0
  partition_pin            -         0        0
  sample_port              -         0        0
  apb_port                 -         0        0
  clock_gate               -         0        0
  reset                    -         0        0
  accumulator              -         0        0
  nco                      -         0        0
  cordic              -0.050         2       72  u_bias_estimator.u_rotate.stage_phase[4]$_DFFE_PN0P_/Q -> u_bias_estimator.u_rotate.stage_x[5][26]$_DFF_P_/D
  bias_filter          0.094         0       43  u_bias_estimator.u_update.u_multiplier.multiplier_q[9]$_DFF_P_/Q -> u_bias_estimator.u_update.u_multiplier.high_product[22]$_DFF_P_/D
  dump_path                -         0        0
  coefficients             -         0        0
  register_file            -         0        0
  other                    -         0        0
  
  Hold at the fast corner, endpoints within 0.5 ns of failing
  class             worst_ns   failing   within  worst_path
  stream_port          0.100         0       77  u_dump_queue.dump_tdata[23]$_DFFE_PN0P_/Q -> dump_tdata[23]
  sram_read                -         0        0
  sram_write           0.100         0      318  u_bias_estimator.u_update.state_real[5]$_DFFE_PP_/Q -> u_bias_estimator.u_sram0.u_macro/A_DIN[5]
  partition_pin        0.178         0      111  u_part3/rsp_out_data[31] -> u_bus_master.rsp_data_q[31]$_DFF_P_/D
  sample_port          0.181         0       12  smp_data[3] -> u_sample_router.s1_data[3]$_DFF_P_/D
  apb_port             0.136         0       84  apb_psel -> u_apb_slave.refuse$_SDFF_PP0_/D
  clock_gate               -         0        0
  reset                0.318         0       33  u_apb_reset_sync/held$_DFF_PN0_/Q -> u_apb_slave.waiting$_DFFE_PN0P_/RESET_B
  accumulator              -         0        0
  nco                      -         0        0
  cordic               0.101         0     1881  u_bias_estimator.u_rotate.hold_tag[16]$_DFFE_PP_/Q -> u_bias_estimator.u_rotate.out_tag[16]$_DFF_P_/D
  bias_filter          0.106         0     1383  u_bias_estimator.epoch[8]$_DFFE_PP_/Q -> u_bias_estimator.epoch[11]$_DFFE_PP_/SCD
  dump_path            0.120         0     1670  u_bias_estimator.epoch[2]$_DFFE_PP_/Q -> u_dump_collector.current_epoch[11]$_DFFE_PN0P_/SCD
  coefficients             -         0        0
  register_file        0.118         0     1035  u_bus_master.reserved_apb[4]$_DFF_PN0_/Q -> u_register_file.shadow_enable[15]$_DFFE_PN0P_/SCD
  other                0.110         0      339  u_register_file.shadow_enable[15]$_DFFE_PN0P_/Q -> u_bus_master.reserved_apb[3]$_DFF_PN0_/SCD
  

The queue SRAM path (``u_dump_queue.u_sram1.u_macro`` to ``dout_q[16]``): clock arrival 1.978 ns,
clock to ``A_DOUT`` 6.772 ns with the derate, no cell between, required 8.077 ns, slack -0.673 ns.
The bias SRAM path (``u_bias_estimator.u_sram1``, bit 30): clock to output 5.421 ns, two repeaters
(0.53 ns) to a register 260 um away, the macro's clock 0.17 ns later than the register's, slack
-0.012 ns. The CORDIC path (``u_rotate.stage_phase[4]`` to ``stage_x[5][26]``): 26 gates of a 27-bit
add or subtract, slack -0.050 ns. ``dump_tready`` reaches the output register with +0.254 ns.
