# Flow settings that break the plan's targets
set macros(halo_pin_side) 24.0
set macros(halo_other_side) 6.0
set routing(signal_layers) Metal2-TopMetal1
set scan(max_length) 4000
