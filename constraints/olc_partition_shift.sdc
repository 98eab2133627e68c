# olc_partition, scan shift

# Shift clock on the sample clock port
create_clock -name smp_clk -period 40.0 [get_ports smp_clk]
set_clock_uncertainty -setup 1.2 [get_clocks smp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks smp_clk]

# Shift held
# The tester holds both scan controls high for the whole shift: every register loads its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source constraints/olc_environment.sdc

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set smp_outside [at_mean_arrival smp_clk]

# Scan chains
set_input_delay {*}$smp_outside -max 16.0 [get_ports {scan_in[*]}]
set_input_delay {*}$smp_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$smp_outside -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$smp_outside -min 0.0 [get_ports {scan_out[*]}]

# Functional ports at the shift rate
set inputs [get_ports {smp_data[*] smp_epoch smp_restart req_valid req_write req_part[*] req_addr[*] req_wdata[*] part_id[*] rsp_in_valid rsp_in_data[*]}]
set_input_delay {*}$smp_outside -max 16.0 $inputs
set_input_delay {*}$smp_outside -min 0.0 $inputs
set outputs [get_ports {rsp_out_valid rsp_out_data[*]}]
set_output_delay {*}$smp_outside -max 16.0 $outputs
set_output_delay {*}$smp_outside -min 0.0 $outputs

# Reset
# scan_mode bypasses the partition's reset flops, so the port reaches every register's clear. The
# tester holds it inactive through a shift, so it is bounded to half a shift period with no hold check.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports smp_rst_n]
set_false_path -hold -from [get_ports smp_rst_n]
