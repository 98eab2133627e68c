# Picture of the placed top

source flow/common/kit.tcl
source flow/fantail_olc/settings.tcl

read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach macro $::env(MACROS) {
  read_lef $kit_dir/sg13g2_sram/lef/$macro.lef
}
read_lef $::env(PARTITION_LEF)
read_def $::env(PICTURE_DEF)

# Cells and macros; the supply wires would cover them
set options {}
foreach nets {Nets/Power Nets/Ground} {
  lappend options -display_option [list $nets false]
}
save_image -width $report(image_width) {*}$options $::env(PICTURE)
