# Netlist of a layout (a database, or a DEF with its views), for the scan flush

foreach name {CHECK_LAYOUT CHECK_NETLIST PDK_ROOT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
}
set layout $::env(CHECK_LAYOUT)
if { ![file isfile $layout] } {
  error "no layout $layout"
}

if { [file extension $layout] eq ".odb" } {
  read_db $layout
} else {
  set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_lef $kit_dir/sg13g2_sram/lef/$macro.lef
  }
  if { [info exists ::env(CHECK_MACRO_LEFS)] } {
    foreach lef $::env(CHECK_MACRO_LEFS) {
      if { ![file isfile $lef] } {
        error "no LEF $lef"
      }
      read_lef $lef
    }
  }
  read_def $layout
}

set block [ord::get_db_block]
if { $block eq "NULL" || [llength [$block getInsts]] == 0 } {
  error "$layout holds no design"
}
write_verilog $::env(CHECK_NETLIST)
puts "netlist of [$block getName] with [llength [$block getInsts]] instances in $::env(CHECK_NETLIST)"
