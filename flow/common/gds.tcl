# GDS from the final DEF, with the cells' and SRAMs' layouts merged in

source flow/common/kit.tcl
source flow/$::env(LEVEL)/settings.tcl

read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
set layouts [list $kit(cell_gds)]
foreach macro $::env(MACROS) {
  read_lef $kit_dir/sg13g2_sram/lef/$macro.lef
  lappend layouts $kit_dir/sg13g2_sram/gds/$macro.gds
}
read_def $::env(STAGE_INPUT)

write_gds -tech $kit(layer_tech) -layer_map $kit(layer_map) -cells $layouts -allow_empty $kit(gds_allow_empty) \
  $::env(STAGE_OUTPUT)
