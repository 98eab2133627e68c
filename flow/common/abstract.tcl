# Hand-off abstract of a hardened block
# The tool's abstract closes every layer in use over the whole die. We keep its pins and write the
# obstructions ourselves, so that the strap layer stays open between the block's own supply straps,
# where the parent runs straps of its own.

source flow/common/stage.tcl
open_stage

set abstract $::env(STAGE_OUTPUT)
set full $build_dir/[file tail $abstract].full
write_abstract_lef -bloat_occupied_layers $full

# Block's own shapes on the strap layer: supply wires and pins
set strap_layer [[[ord::get_db] getTech] findLayer $views(strap_layer)]
set straps {}
foreach net [[block] getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] && [$sbox getTechLayer] eq $strap_layer } {
        lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
foreach bterm [[block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box getTechLayer] eq $strap_layer } {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
if { [llength $straps] == 0 } {
  error "no supply shapes on $views(strap_layer)"
}

proc lef_rect { box } {
  return "     RECT [join [lmap value $box { format %.3f [microns $value] }] { }] ;"
}

# Obstructions: closed layers over the die, the strap layer over the straps
set die [[block] getDieArea]
set obstructions [list "  OBS"]
foreach layer $views(closed_layers) {
  lappend obstructions "    LAYER $layer ;" [lef_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
}
lappend obstructions "    LAYER $views(strap_layer) ;"
foreach box [lsort -unique $straps] {
  lappend obstructions [lef_rect $box]
}
lappend obstructions "  END"

# Tool's abstract with its obstructions replaced
set in [open $full r]
set lines [split [read $in] "\n"]
close $in
set out [open $abstract w]
set skipping 0
set replaced 0
foreach line $lines {
  if { [string trim $line] eq "OBS" } {
    set skipping 1
    continue
  }
  if { $skipping } {
    if { [string trim $line] eq "END" } {
      set skipping 0
      puts $out [join $obstructions "\n"]
      incr replaced
    }
    continue
  }
  if { !$replaced && [string trim $line] eq "END $::env(TOP)" } {
    puts $out [join $obstructions "\n"]
    incr replaced
  }
  puts $out $line
}
close $out
file delete $full
if { $replaced != 1 } {
  error "abstract obstructions written $replaced times"
}

write_figures $report_dir/abstract.txt [list \
  source [file tail $::env(STAGE_INPUT)] \
  closed_layers $views(closed_layers) \
  strap_shapes [llength [lsort -unique $straps]]]
