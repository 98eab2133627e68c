# fantail_olc, scan shift

# Shift clocks, both from the tester
create_clock -name smp_clk -period 40.0 [get_ports smp_clk]
set_clock_uncertainty -setup 1.2 [get_clocks smp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks smp_clk]
create_clock -name apb_pclk -period 40.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 1.2 [get_clocks apb_pclk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_pclk]

# Shift held
# The tester holds both scan controls high for the whole shift: every register loads its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source constraints/olc_environment.sdc

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set smp_outside [at_mean_arrival smp_clk]
set apb_outside [at_mean_arrival apb_pclk]

# Scan chains, chain 19 on the APB clock
set smp_scan_in [get_ports {
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
  scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]
}]
set smp_scan_out [get_ports {
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
  scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]
}]
set_input_delay {*}$smp_outside -max 16.0 $smp_scan_in
set_input_delay {*}$smp_outside -min 0.0 $smp_scan_in
set_output_delay {*}$smp_outside -max 16.0 $smp_scan_out
set_output_delay {*}$smp_outside -min 0.0 $smp_scan_out
set_input_delay {*}$apb_outside -max 16.0 [get_ports {scan_in[19]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$apb_outside -max 16.0 [get_ports {scan_out[19]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[19]}]

# Sample and stream ports at the shift rate
set smp_in [get_ports {smp_data[*] dump_tready}]
set_input_delay {*}$smp_outside -max 16.0 $smp_in
set_input_delay {*}$smp_outside -min 0.0 $smp_in
set smp_out [get_ports {dump_tdata[*] dump_tvalid dump_tlast}]
set_output_delay {*}$smp_outside -max 16.0 $smp_out
set_output_delay {*}$smp_outside -min 0.0 $smp_out

# APB ports at the shift rate
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_outside -max 16.0 $apb_in
set_input_delay {*}$apb_outside -min 0.0 $apb_in
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -max 16.0 $apb_out
set_output_delay {*}$apb_outside -min 0.0 $apb_out

# Paths between the clocks
# Chains never mix clocks, so in a shift no data crosses between the two. The functional crossing
# paths are bounded to one shift period and have no hold check, as the tester's two clocks are
# taken as unrelated.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks smp_clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks apb_pclk]

# Resets
# scan_mode bypasses both reset synchronizers, so each port reaches every register of its clock. The
# tester holds them inactive through a shift, so each is bounded to half a shift period with no hold
# check.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports smp_rst_n]
set_false_path -hold -from [get_ports smp_rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]
