# Top ECO 2 settings: release 1.2's (the spared top's, which hold the release's), and the mapping of
# revision 3's change onto spare cells. The plan's section ECO 2, metal-only change, derives each
# gate and each net from the synthesized RTL and the routed top.

source flow/fantail_olc_spares/settings.tcl

# Groups whose spares the change may take, nearest the register file's read data and decode, and
# for the gates named in eco2(gate_groups) the group beside the smp_clk leaf that clocks their register
set eco2(groups) {spare_g08 spare_g04}
set eco2(gate_groups) {read_hold_n spare_g05 read_next spare_g05 ctrl_read spare_g05}

# The change, one gate a line: name, spare kind, then its pins and nets. A net named eco2_* is new; a
# register's output net is named as the RTL's register, which the equivalence proofs match. Existing
# nets are the routed top's, chosen among the nets of the same function for a free fanout below the
# library's limit of 8 and for wiring on Metal1 to Metal4 alone (doc/plan.rst, ECO 2).
#   EXECUTE (state == EXECUTE)                      net5703
#   not (EXECUTE and top register ID)               _01732_
#   top register CTRL (address decode, is_top)      eco1_net_70
#   not (read data bit 0's next value)              eco1_net_37
#   not (read data bit 2's next value)              _01811_
#   not (carried-out top write, but for address)    _02685_
#   access_write                                    u_apb_slave.access_write
#   access_wdata[2]                                 net5465
#   the sample domain's reset, leaves of its tree   net5899 (register file), net2993 (bias estimator)
#   scan enable, leaves of its tree                 net983, net842
#   smp_clk leaves with a free load (7 of 8)        clknet_leaf_131_smp_clk_branch_2 (register file),
#                                                   clknet_leaf_329_smp_clk_branch_2 (bias estimator)
# Each register hangs on a leaf directly, as every other register does: a buffer between leaf and
# register would put the register later than the plan's clock budget allows.
set eco2(gates) {
  rdata0       nand2_1   {A eco1_net_37 B _01732_ Y eco2_rdata0}
  ctrl_n       nand2_1   {A net5703 B eco1_net_70 Y eco2_ctrl_n}
  rdata2       o21ai_1   {A1 eco2_ctrl_n A2 u_register_file.reset_acknowledged B1 _01811_ Y eco2_rdata2}
  read_ctrl    nor2_1    {A eco2_ctrl_n B u_apb_slave.access_write Y eco2_read_ctrl}
  read_hold_n  nor2_1    {A u_register_file.ctrl_read B eco2_read_ctrl Y eco2_read_hold_n}
  read_next    inv_1     {A eco2_read_hold_n Y eco2_read_next}
  ack_n        nand2_1   {A eco1_net_70 B net5465 Y eco2_ack_n}
  ack          nor2_1    {A eco2_ack_n B _02685_ Y eco2_ack}
  ack_hold_n   a21oi_1   {A1 eco2_ack A2 u_register_file.ctrl_read B1 u_register_file.reset_acknowledged Y eco2_ack_hold_n}
  ack_next     inv_1     {A eco2_ack_hold_n Y eco2_ack_next}
  acknowledged sdfrbpq_1 {D eco2_ack_next CLK clknet_leaf_131_smp_clk_branch_2 RESET_B net5899 SCE net983 SCD u_time_base.sample_count[7] Q u_register_file.reset_acknowledged}
  ctrl_read    sdfrbpq_1 {D eco2_read_next CLK clknet_leaf_329_smp_clk_branch_2 RESET_B net2993 SCE net842 SCD u_bank_bist.u_march.state[0] Q u_register_file.ctrl_read}
}

# Released pins that move to a new net: instance, pin, net
set eco2(reconnect) {
  {u_register_file.access_rdata[0]$_DFFE_PP_} D eco2_rdata0
  {u_register_file.access_rdata[2]$_DFFE_PP_} D eco2_rdata2
  {u_time_base.sample_count[8]$_DFF_PN0_} SCD u_register_file.reset_acknowledged
  {u_bank_bist.u_march.expect_issue$_DFF_PN0_} SCD u_register_file.ctrl_read
}

# Scan: each register joins chain 17 after a register of its own leaf, whose scan successor it
# now feeds (eco2(reconnect)); both links run register to register, with no hold buffer on Metal5
set eco2(chain) {
  acknowledged {u_time_base.sample_count[7]$_DFF_PN0_}
  ctrl_read {u_bank_bist.u_march.state[0]$_DFFE_PN0P_}
}

# Layers on which the touched nets are routed: the held masks (Metal5 and above, Via4 and above)
# stay as release 1.2's
set eco2(route_layers) Metal1-Metal4
set eco2(held_layers) {Metal5 TopMetal1 TopMetal2 Via4 TopVia1 TopVia2}
set eco2(restore_rounds) 8
