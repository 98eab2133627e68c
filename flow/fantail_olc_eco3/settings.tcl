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
#   tie_net NEAR COUNT                  the tie-low net of a spare group with room for COUNT more loads
#                                       whose tie cell lies nearest NEAR
set eco3(nets) {
  execute       {function execute}
  id_word       {function id_word}
  rdata2_next   {pin {u_register_file.access_rdata[2]$_DFFE_PP_} D}
  refuse_next   {pin {u_apb_slave.refuse$_SDFF_PP0_} D}
  settle        {pin {u_apb_slave.settle[1]$_DFF_PN0_} Q}
  request_next  {pin {u_apb_slave.request$_DFFE_PN0P_} D}
  smp_ready     {pin {u_apb_slave.u_smp_ready_sync/_01_} X}
  sample_reset  {tree_leaf {u_apb_slave.u_smp_ready_sync/meta$_DFF_PN0_} RESET_B {u_apb_slave.u_smp_ready_sync/meta$_DFF_PN0_} 1}
  apb_reset     {tree_leaf {u_apb_slave.waiting$_DFFE_PN0P_} RESET_B {u_apb_slave.u_smp_ready_sync/meta$_DFF_PN0_} 2}
  apb_presetn   {port_input apb_presetn {u_apb_reset_sync/meta$_DFF_PN0_} RESET_B}
  tie_low       {tie_net {u_register_file.access_rdata[0]$_DFFE_PP_} 2}
}

# Pins by query: pin_in_cone NET INSTANCE PIN is the input on NET (a name above) of the one cell in the
# combinational fan-in cone of INSTANCE/PIN that reads it
set eco3(pins) {
  id_into_bit0 {pin_in_cone id_word {u_register_file.access_rdata[0]$_DFFE_PP_} D}
  id_into_bit1 {pin_in_cone id_word {u_register_file.access_rdata[1]$_DFFE_PP_} D}
}
set eco3(register_cells) sg13g2_*df*

# Groups whose spares the change may take: all of them; the query takes the nearest free spare of
# the kind whose group keeps another free spare of that kind
set eco3(groups) {spare_g00 spare_g01 spare_g02 spare_g03 spare_g04 spare_g05 spare_g06 spare_g07 spare_g08 spare_g09
  spare_g10 spare_g11 spare_g12 spare_g13 spare_g14 spare_g15 spare_g16 spare_g17 spare_g18 spare_g19}
set eco3(gate_groups) {}

# ID's version from 3 to 4. In revision 3's netlist the ID term (an access to byte address 0) enters
# read-data bits 0 and 1 as an input of one AND-OR-invert gate each, beside the EPOCH_LEN term; that
# input goes to a tie-low net, so bits 0 and 1 read 0 for ID. Bit 2 takes the ID term in EXECUTE:
#   rdata2' = rdata2 or (EXECUTE and id_word) = nand2(not rdata2, nand2(EXECUTE, id_word))
# The APB slave's refusal waits for settle[1], as a transfer does, so that it answers nothing during
# and just after the APB reset, while the synchronizer still shows the sample domain in reset:
#   refuse'  = refuse and settle[1]
# The request is held low while the synchronizer shows the sample domain in reset, whatever the
# state, so that an APB half that no APB reset has cleared yet never sends one to the sample half:
#   request' = request and smp_ready
# The gates take only kinds of which every group has two (nand2_1, inv_1), and no group gives its last
# of a kind: single spares (mux2_1, nor2b_1) taken by earlier mappings left registers over the spare
# reach bound of 400 um from the nearest free one (make eco3-checks, 05:55 and 06:02 UTC).
set eco3(gates) {
  id_exec_n nand2_1 {A @execute B @id_word Y eco3_id_exec_n}
  rdata2_i  inv_1   {A @rdata2_next Y eco3_rdata2_i}
  rdata2    nand2_1 {A eco3_rdata2_i B eco3_id_exec_n Y eco3_rdata2}
  refuse_n  nand2_1 {A @refuse_next B @settle Y eco3_refuse_n}
  refuse    inv_1   {A eco3_refuse_n Y eco3_refuse}
  request_n nand2_1 {A @request_next B @smp_ready Y eco3_request_n}
  request   inv_1   {A eco3_request_n Y eco3_request}
}

# Released pins that move to a net: instance (or @pin query), pin, net.
#   The ID term's inputs in bits 0 and 1 go to a tie-low net; read-data bit 2, the refusal and the
#   request take their new next values.
#   The APB synchronizer's flops and its scan mux take apb_presetn alone, the AND with smp_rst_n left
#   with its output open.
#   The sample-ready synchronizer's first flop takes the sample domain's reset as data; both its flops
#   are reset by the APB domain's reset; its scan mux passes the second flop in either mode.
set eco3(reconnect) {
  @id_into_bit0 - @tie_low
  @id_into_bit1 - @tie_low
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
