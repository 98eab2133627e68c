# Picture of a layout from its DEF

source flow/common/kit.tcl
source flow/$::env(LEVEL)/settings.tcl

read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach macro $::env(MACROS) {
  read_lef $kit_dir/sg13g2_sram/lef/$macro.lef
}
if { [info exists ::env(BLOCK_LEFS)] } {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

# Cells and macros; the supply wires would cover them
save_image -width $report(image_width) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE)
