# Path classes of the 150 MHz plan, by endpoint, else startpoint
#
# Each rule: class, which end it reads (end, start, either), and a pattern on the pin's full name.
# The first rule that matches names the class.

set path_class_rules {
  stream_port    end    {dump_t*}
  stream_port    start  {dump_tready}
  sram_read      start  {*u_macro/A_DOUT* *u_macro/A_CLK}
  sram_write     end    {*u_macro/A_*}
  partition_pin  either {u_part*/*}
  partition_pin  end    {rsp_out_*}
  partition_pin  start  {req_* rsp_in_* part_id*}
  sample_port    start  {smp_data* smp_epoch smp_restart}
  apb_port       either {apb_*}
  clock_gate     end    {*/GATE}
  reset          start  {smp_rst_n apb_presetn}
  reset          end    {*/RESET_B}
  accumulator    end    {*u_correlator*}
  nco            end    {*nco*}
  cordic         end    {*cordic* *u_rotate* *u_vector*}
  bias_filter    end    {*u_bias*}
  dump_path      end    {*u_drain* *u_dump* *u_collector*}
  coefficients   end    {*u_coef* *u_registers*}
  register_file  end    {*u_register_file* *u_apb_slave* *u_time_base*}
}

proc path_class_names {} {
  set names {}
  foreach {class side patterns} $::path_class_rules {
    if { [lsearch -exact $names $class] < 0 } {
      lappend names $class
    }
  }
  return $names
}

proc path_class { start finish } {
  foreach {class side patterns} $::path_class_rules {
    foreach pattern $patterns {
      if { ($side eq "end" || $side eq "either") && [string match $pattern $finish] } {
        return $class
      }
      if { ($side eq "start" || $side eq "either") && [string match $pattern $start] } {
        return $class
      }
    }
  }
  return other
}
