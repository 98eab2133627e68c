# LEF abstract of the top: the L outline as an overlap polygon, every layer closed over the L and open
# over the notch, which belongs to the chip

source flow/common/stage.tcl
source flow/fantail_olc/level.tcl
open_stage

set raw $build_dir/abstract_raw.lef
write_abstract_lef -bloat_occupied_layers $raw

set die [[block] getDieArea]
lassign [notch_corner] notch_x notch_y
set x0 [microns [$die xMin]]
set y0 [microns [$die yMin]]
set x1 [microns [$die xMax]]
set y1 [microns [$die yMax]]
set nx [microns $notch_x]
set ny [microns $notch_y]
set outline [format "%.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f" \
  $x0 $y0 $x1 $y0 $x1 $ny $nx $ny $nx $y1 $x0 $y1]

# Obstructions: the L on every routing layer, and its outline on the overlap layer
set obstruction "  OBS\n"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  append obstruction "    LAYER $layer ;\n      POLYGON $outline ;\n"
}
append obstruction "    LAYER OVERLAP ;\n      POLYGON $outline ;\n  END\n"

set channel [open $raw r]
set text [read $channel]
close $channel
if { ![regsub {  OBS\n.*?  END\n} $text $obstruction text] } {
  error "no obstruction section in $raw"
}
set channel [open $::env(STAGE_OUTPUT) w]
puts -nonewline $channel $text
close $channel

# Pin sides, for the hand-off notes
set counts [dict create]
foreach bterm [[block] getBTerms] {
  set box [$bterm getBBox]
  if { [$box yMin] == [$die yMin] } {
    set edge south
  } elseif { [$box xMin] == [$die xMin] } {
    set edge west
  } elseif { [$box yMax] == $notch_y && [$box xMin] >= $notch_x } {
    set edge notch
  } else {
    set edge other
  }
  dict incr counts "[$bterm getSigType] $edge"
}
write_figures $report_dir/abstract.txt $counts
