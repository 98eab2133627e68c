# olc_partition, functional mode, 150 MHz grade

# Sample clock
create_clock -name smp_clk -period 6.666 [get_ports smp_clk]
set_clock_uncertainty -setup 0.2 [get_clocks smp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks smp_clk]

# Scan off
# The tester ties both scan controls low in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/olc_environment.sdc

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set smp_outside [at_mean_arrival smp_clk]

# Samples, epoch strobe and restart from the top's S2 bank
set samples [get_ports {smp_data[*] smp_epoch smp_restart}]
set_input_delay {*}$smp_outside -max 3.0 $samples
set_input_delay {*}$smp_outside -min 0.0 $samples

# Request bus from the top's bus master
set requests [get_ports {req_valid req_write req_part[*] req_addr[*] req_wdata[*]}]
set_input_delay {*}$smp_outside -max 3.0 $requests
set_input_delay {*}$smp_outside -min 0.0 $requests

# Partition number, tied at the top
set_input_delay {*}$smp_outside -max 3.0 [get_ports {part_id[*]}]
set_input_delay {*}$smp_outside -min 0.0 [get_ports {part_id[*]}]

# Response chain, from the previous partition and on to the next one or the top
set answers_in [get_ports {rsp_in_valid rsp_in_data[*]}]
set_input_delay {*}$smp_outside -max 3.0 $answers_in
set_input_delay {*}$smp_outside -min 0.0 $answers_in
set answers_out [get_ports {rsp_out_valid rsp_out_data[*]}]
set_output_delay {*}$smp_outside -max 5.5 $answers_out
set_output_delay {*}$smp_outside -min 0.0 $answers_out

# Scan ports, idle here but still wired to the first and last register of each chain
set_input_delay {*}$smp_outside -max 3.0 [get_ports {scan_in[*]}]
set_input_delay {*}$smp_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$smp_outside -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$smp_outside -min 0.0 [get_ports {scan_out[*]}]

# Reset
# The top's synchronizer drives this port, and the partition releases it again through two flops of
# its own, so only the asynchronous assertion reaches the port's loads. It is bounded to one period
# and has no hold check.
set_max_delay 6.666 -ignore_clock_latency -from [get_ports smp_rst_n]
set_false_path -hold -from [get_ports smp_rst_n]
