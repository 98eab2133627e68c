# A port that does not exist, and a clock too fast for the design
set_output_delay 1.0 -clock smp_clk [get_ports no_such_port]
create_clock -name smp_clk -period 2.0 [get_ports smp_clk]
