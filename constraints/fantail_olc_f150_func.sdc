# fantail_olc, functional mode, 150 MHz grade

# Sample clock
create_clock -name smp_clk -period 6.666 [get_ports smp_clk]
set_clock_uncertainty -setup 0.2 [get_clocks smp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks smp_clk]

# APB clock, asynchronous to the sample clock
create_clock -name apb_pclk -period 20.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 0.6 [get_clocks apb_pclk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_pclk]

# Scan off
# The tester ties both scan controls low in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/olc_environment.sdc

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set smp_outside [at_mean_arrival smp_clk]
set apb_outside [at_mean_arrival apb_pclk]

# Samples from the front end
set_input_delay {*}$smp_outside -max 3.0 [get_ports {smp_data[*]}]
set_input_delay {*}$smp_outside -min 0.0 [get_ports {smp_data[*]}]

# Dump stream to the consumer in the notch
set stream_out [get_ports {dump_tdata[*] dump_tvalid dump_tlast}]
set_output_delay {*}$smp_outside -max 3.6 $stream_out
set_output_delay {*}$smp_outside -min 0.0 $stream_out
set_input_delay {*}$smp_outside -max 3.6 [get_ports dump_tready]
set_input_delay {*}$smp_outside -min 0.0 [get_ports dump_tready]

# APB3
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_outside -max 9.0 $apb_in
set_input_delay {*}$apb_outside -min 0.0 $apb_in
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -max 9.0 $apb_out
set_output_delay {*}$apb_outside -min 0.0 $apb_out

# Scan ports, idle here but still wired to the first and last register of each chain
set smp_scan_in [get_ports {
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
  scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]
}]
set smp_scan_out [get_ports {
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
  scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]
}]
set_input_delay {*}$smp_outside -max 2.0 $smp_scan_in
set_input_delay {*}$smp_outside -min 0.0 $smp_scan_in
set_output_delay {*}$smp_outside -max 2.0 $smp_scan_out
set_output_delay {*}$smp_outside -min 0.0 $smp_scan_out
set_input_delay {*}$apb_outside -max 2.0 [get_ports {scan_in[19]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$apb_outside -max 2.0 [get_ports {scan_out[19]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[19]}]

# Register crossing
# The request, the acknowledge and the sample domain's released reset pass two-flop synchronizers,
# and address, write data and read data are held while request or acknowledge is high. Each crossing
# path must settle within one sample-clock period, well inside the synchronizers' two cycles, and has
# no hold check between the unrelated clocks.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks smp_clk]
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks apb_pclk]

# Resets
# Both assert asynchronously and are released through two flops of their own clock, so only the
# assertion reaches the ports' loads. Each is bounded to its clock's period and has no hold check.
set_max_delay 6.666 -ignore_clock_latency -from [get_ports smp_rst_n]
set_false_path -hold -from [get_ports smp_rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# Dump queue reads
# The queue SRAMs' clock-to-output exceeds the period at the slow corner, so a read takes two
# cycles. The wrapper's output register loads only at the second edge after the read, and no read
# follows in the cycle between (assertion a_read_spaced in olc_sram_512x64), so the macro's output
# holds for both cycles. Every path from these macros ends at that register.
set queue_macros [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"]
set_multicycle_path -setup 2 -from $queue_macros
set_multicycle_path -hold 1 -from $queue_macros
