# Clock arrival at every sink of a clock: register and SRAM clock pins, clock gates left out

# Dict of sink pin and its rising arrival in ns at one corner, midway between early and late
proc sink_arrivals { clock_name corner } {
  set clock [get_clocks $clock_name]
  set head "([get_name $clock] ^) r "
  set arrivals [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { [get_property [lindex [get_lib_cells -of_objects $cell] 0] is_clock_gate] } {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set at [string first $head $text]
    if { $at < 0 || [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
      error "no rising arrival of [get_name $clock] at [get_full_name $pin]"
    }
    dict set arrivals [get_full_name $pin] [expr { ($early + $late) / 2.0 }]
  }
  return $arrivals
}

# Insertion and spread over the sinks, and the SRAMs' place among them
proc clock_figures { clock_name corner } {
  set arrivals [sink_arrivals $clock_name $corner]
  set values [dict values $arrivals]
  set sram_values {}
  dict for {pin value} $arrivals {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
    if { [[$inst getMaster] isBlock] } {
      lappend sram_values $value
    }
  }
  if { [llength $sram_values] == 0 } {
    error "no SRAM clock pin among the sinks of $clock_name"
  }
  set latest [tcl::mathfunc::max {*}$values]
  set earliest [tcl::mathfunc::min {*}$values]
  return [list \
    ${corner}_sinks [llength $values] \
    ${corner}_insertion_max_ns [format %.3f $latest] \
    ${corner}_insertion_min_ns [format %.3f $earliest] \
    ${corner}_spread_ns [format %.3f [expr { $latest - $earliest }]] \
    ${corner}_sram_sinks [llength $sram_values] \
    ${corner}_sram_insertion_ns [format "%.3f-%.3f" [tcl::mathfunc::min {*}$sram_values] [tcl::mathfunc::max {*}$sram_values]]]
}
