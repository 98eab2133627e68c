# Top ECO 3 settings: release 1.4's (the low-power top's, which hold the release's), and the mapping of
# revision 4's change onto the routed top. The plan's section ECO 3, metal-only change, derives each
# gate and each net from the synthesized RTL and the routed top; every net is found by query on the
# routed database (flow/eco3/change.tcl) and recorded in build/fantail_olc_eco3/eco3_resolved.tsv.

source flow/fantail_olc_lp/settings.tcl

# Nets that the change reads or moves pins to, by query:
#   function NAME                       a net whose function over named registers is the query's
#                                       (flow/fantail_olc_eco3/queries.txt, flow/eco3/query.py)
#   pin INSTANCE PIN                    the net on a pin of the base
#   port_input PORT INSTANCE PIN        the input of the cell driving INSTANCE/PIN that comes from PORT
#                                       through buffers alone
#   tree_leaf INSTANCE PIN NEAR COUNT   the net of the buffer tree feeding INSTANCE/PIN with room for
#                                       COUNT more loads and no wiring on a held layer, whose loads lie
#                                       nearest NEAR
set eco3(nets) {
  not_execute   {function not_execute}
  not_word_zero {function not_word_zero}
  rdata0_next   {pin {u_register_file.access_rdata[0]$_DFFE_PP_} D}
  rdata1_next   {pin {u_register_file.access_rdata[1]$_DFFE_PP_} D}
  refuse_next   {pin {u_apb_slave.refuse$_SDFF_PP0_} D}
  settle        {pin {u_apb_slave.settle[1]$_DFF_PN0_} Q}
  request_next  {pin {u_apb_slave.request$_DFFE_PN0P_} D}
  smp_ready     {pin {u_apb_slave.u_smp_ready_sync/_01_} X}
  rdata2_next   {pin {u_register_file.access_rdata[2]$_DFFE_PP_} D}
  sample_reset  {tree_leaf {u_apb_slave.u_smp_ready_sync/meta$_DFF_PN0_} RESET_B {u_apb_slave.u_smp_ready_sync/meta$_DFF_PN0_} 1}
  apb_reset     {tree_leaf {u_apb_slave.waiting$_DFFE_PN0P_} RESET_B {u_apb_slave.u_smp_ready_sync/meta$_DFF_PN0_} 2}
  apb_presetn   {port_input apb_presetn {u_apb_reset_sync/meta$_DFF_PN0_} RESET_B}
}

# Groups whose spares the change may take: all of them; the query takes the nearest free spare
set eco3(groups) {spare_g00 spare_g01 spare_g02 spare_g03 spare_g04 spare_g05 spare_g06 spare_g07 spare_g08 spare_g09
  spare_g10 spare_g11 spare_g12 spare_g13 spare_g14 spare_g15 spare_g16 spare_g17 spare_g18 spare_g19}
set eco3(gate_groups) {}

# ID's version from 3 to 4: bits 0 and 1 of the read data's next value cleared and bit 2 set while
# the register file executes an access to word 0 of the top (ID). In revision 3 the next value of
# bit 0 is then 1 exactly for a top access (ID reads 3), and 0 for any other, so:
#   id_select = EXECUTE and word address bits 5:2 all 0
#   rdata0'   = rdata0 and not id_select
#   rdata1'   = rdata1 and not id_select
#   rdata2'   = rdata2 or (rdata0 and id_select)
# The APB slave's refusal waits for settle[1], as a transfer does, so that it answers nothing during
# and just after the APB reset, while the synchronizer still shows the sample domain in reset:
#   refuse'   = settle[1] ? refuse : 0, on a spare mux whose other input stays on its tie net
# The request is held low while the synchronizer shows the sample domain in reset, whatever the
# state, so that an APB half that no APB reset has cleared yet never sends one to the sample half:
#   request'  = smp_ready ? request : 0, on a second spare mux
set eco3(gates) {
  id_select nor2_1  {A @not_execute B @not_word_zero Y eco3_id_select}
  rdata0    nor2b_1 {A eco3_id_select B_N @rdata0_next Y eco3_rdata0}
  rdata1    nor2b_1 {A eco3_id_select B_N @rdata1_next Y eco3_rdata1}
  rdata2_n  a21oi_1 {A1 @rdata0_next A2 eco3_id_select B1 @rdata2_next Y eco3_rdata2_n}
  rdata2    inv_1   {A eco3_rdata2_n Y eco3_rdata2}
  refuse    mux2_1  {A1 @refuse_next S @settle X eco3_refuse}
  request   mux2_1  {A1 @request_next S @smp_ready X eco3_request}
}

# Released pins that move to a net: instance, pin, net.
#   The read-data registers take the new next values.
#   The APB synchronizer's flops and its scan mux take apb_presetn alone, the AND with smp_rst_n left
#   with its output open.
#   The sample-ready synchronizer's first flop takes the sample domain's reset as data; both its flops
#   are reset by the APB domain's reset; its scan mux passes the second flop in either mode.
set eco3(reconnect) {
  {u_register_file.access_rdata[0]$_DFFE_PP_} D eco3_rdata0
  {u_register_file.access_rdata[1]$_DFFE_PP_} D eco3_rdata1
  {u_register_file.access_rdata[2]$_DFFE_PP_} D eco3_rdata2
  {u_apb_slave.refuse$_SDFF_PP0_} D eco3_refuse
  {u_apb_slave.request$_DFFE_PN0P_} D eco3_request
  {u_apb_reset_sync/meta$_DFF_PN0_} RESET_B @apb_presetn
  {u_apb_reset_sync/held$_DFF_PN0_} RESET_B @apb_presetn
  {u_apb_reset_sync/_01_} A1 @apb_presetn
  {u_apb_slave.u_smp_ready_sync/meta$_DFF_PN0_} D @sample_reset
  {u_apb_slave.u_smp_ready_sync/meta$_DFF_PN0_} RESET_B @apb_reset
  {u_apb_slave.u_smp_ready_sync/held$_DFF_PN0_} RESET_B @apb_reset
  {u_apb_slave.u_smp_ready_sync/_01_} A1 {u_apb_slave.u_smp_ready_sync/held}
}

# No new register, so no scan change
set eco3(chain) {}

# Layers on which the touched nets are routed: the held masks (Metal5 and above, Via4 and above)
# stay as release 1.4's
set eco3(route_layers) Metal1-Metal4
set eco3(held_layers) {Metal5 TopMetal1 TopMetal2 Via4 TopVia1 TopVia2}
set eco3(restore_rounds) 8

# Ends of the paths that the change made or moved, reported by flow/eco3/paths.tcl, with the checks
# that the constraints make on them (CHECK, or CHECK/MODE where only that mode makes it): no hold
# (removal) check where the constraints take hold off, from the reset ports and between the
# unrelated clocks (the sample domain's reset into the synchronizer's first flop), and in the shift
# mode, where scan_mode bypasses the reset synchronizers, none on the reset pins
set eco3(path_ends) {
  {u_register_file.access_rdata[0]$_DFFE_PP_} D {setup hold}
  {u_register_file.access_rdata[1]$_DFFE_PP_} D {setup hold}
  {u_register_file.access_rdata[2]$_DFFE_PP_} D {setup hold}
  {u_apb_slave.refuse$_SDFF_PP0_} D {setup hold}
  {u_apb_slave.request$_DFFE_PN0P_} D {setup hold}
  {u_apb_slave.u_smp_ready_sync/meta$_DFF_PN0_} D {setup}
  {u_apb_slave.u_smp_ready_sync/meta$_DFF_PN0_} RESET_B {setup hold/func}
  {u_apb_slave.u_smp_ready_sync/held$_DFF_PN0_} RESET_B {setup hold/func}
  {u_apb_reset_sync/meta$_DFF_PN0_} RESET_B {setup}
  {u_apb_reset_sync/held$_DFF_PN0_} RESET_B {setup}
}
