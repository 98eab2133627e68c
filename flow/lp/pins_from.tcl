# Interface pins copied from a released layout (PINS_REFERENCE_DEF), shape for shape, so that this
# level drops in for that release: same layers, places and order on every edge

source flow/common/stage.tcl
open_stage

set reference $::env(PINS_REFERENCE_DEF)
set channel [open $reference]
set text [read $channel]
close $channel

if { ![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> units] || $units != [[block] getDbUnitsPerMicron] } {
  error "$reference: its units differ from the database's"
}
if { ![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text -> section] } {
  error "$reference has no PINS section"
}

# One entry per pin, from its dash to its semicolon
set copied 0
set tech [[ord::get_db] getTech]
foreach entry [lrange [split [regsub -all {\n\s*- } "\n$section" "\x01"] "\x01"] 1 end] {
  set name [lindex $entry 0]
  if { [regexp {\+ USE (POWER|GROUND)} $entry] } {
    continue
  }
  if { ![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;} \
         $entry -> layer_name x0 y0 x1 y1 status x y orient] } {
    error "$reference: pin $name is not one placed shape"
  }
  if { $orient ne "N" } {
    error "$reference: pin $name has orientation $orient"
  }
  set name [string map {\\ {}} $name]
  set bterm [[block] findBTerm $name]
  if { $bterm eq "NULL" } {
    error "$reference: pin $name is no port of this level"
  }
  if { [llength [$bterm getBPins]] > 0 } {
    error "port $name has a pin already"
  }
  set layer [$tech findLayer $layer_name]
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer [expr { $x + $x0 }] [expr { $y + $y0 }] [expr { $x + $x1 }] [expr { $y + $y1 }]
  # The database calls DEF's FIXED status FIRM
  $pin setPlacementStatus [expr { $status eq "PLACED" ? "PLACED" : "FIRM" }]
  incr copied
}

# Every signal port has its pin
set missing {}
foreach bterm [[block] getBTerms] {
  if { [$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0 } {
    lappend missing [$bterm getName]
  }
}
if { [llength $missing] > 0 } {
  error "[llength $missing] ports have no pin in $reference: [lrange $missing 0 4]"
}

write_figures $report_dir/pins.txt [list pins_copied $copied reference [file tail [file dirname $reference]]]

save_stage
