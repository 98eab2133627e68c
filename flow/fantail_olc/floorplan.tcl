# Outline: an L, drawn as a rectangle with its north-east corner blocked

source flow/common/stage.tcl
source flow/fantail_olc/level.tcl
open_stage

# Hard placement blockage; a new blockage is hard unless made soft
proc keep_out { x1 y1 x2 y2 } {
  odb::dbBlockage_create [block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
}

# Sizes from the partition abstract
# The 2x2 grid of slots fills the west two-thirds, so the die is three partitions and one and a half
# channels wide and two partitions and a channel high. Channels are the widest under the limit that
# keep the die on the site and row grid (0.48 by 3.78 um), so that mirrored copies keep their pins on
# the top's tracks.
set partition [[ord::get_db] findMaster $floorplan(partition)]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $kit(site)]
  if { $site ne "NULL" } {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set channel_x [snap $floorplan(channel_max) [expr { 2 * $site_width }]]
set die_width [expr { 3 * $partition_width + 1.5 * $channel_x }]
set die_height [snap [expr { 2 * $partition_height + $floorplan(channel_max) }] $row_height]
set channel_y [expr { $die_height - 2 * $partition_height }]
if { $channel_y < 0.9 * $floorplan(channel_max) } {
  error "partition height [format %.2f $partition_height] um is off the row grid"
}

initialize_floorplan -site $kit(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]

foreach {layer x_pitch y_pitch} $kit(tracks) {
  set offset 0.0
  if { [dict exists $kit(track_offsets) $layer] } {
    set offset [dict get $kit(track_offsets) $layer]
  }
  make_tracks $layer -x_offset $offset -x_pitch $x_pitch -y_offset $offset -y_pitch $y_pitch
}

# Notch
# The east third above 60% of the height, its lower edge on a row boundary. It gets a hard placement
# blockage, no rows and an obstruction on every routing layer, so that signoff's die area is the
# bounding box. On the signal layers the obstruction starts a little above the notch edge, clear of
# the stream and APB pins there.
set notch_x [expr { 2 * $partition_width + $channel_x }]
set notch_y [expr { $row_height * round((1 - $floorplan(notch_height_share)) * $die_height / $row_height) }]
keep_out $notch_x $notch_y $die_width $die_height
set tech [[ord::get_db] getTech]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  set bottom $notch_y
  if { $layer in {Metal2 Metal3 Metal4 Metal5} } {
    set bottom [expr { $notch_y + $pins(notch_clearance) }]
  }
  odb::dbObstruction_create [block] [$tech findLayer $layer] \
    [dbu $notch_x] [dbu $bottom] [dbu $die_width] [dbu $die_height]
}
# The arm's last row under the notch goes too: its upper rail would lie half in the notch, where the
# grid draws no rail, and its cells' supply pins were left open.
foreach row [[block] getRows] {
  set box [$row getBBox]
  if { [microns [$box yMax]] < $notch_y - 0.001 || [microns [$box xMax]] <= $notch_x + 0.001 } {
    continue
  }
  lassign [$row getOrigin] x y
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create [block] $name $row_site $x $y $orient HORIZONTAL \
    [expr { ([dbu $notch_x] - $x) / $spacing }] $spacing
}

# Neck
# Every wire between the arm and the horizontal channel turns at the channel's mouth. Cells packed
# there took its vertical tracks, and the global route overflowed, so a column at the mouth stays
# free of cells. The grid keeps its channel straps, whose via stacks close those tracks, away too.
keep_out $notch_x [expr { $partition_height - $floorplan(neck_reach) }] [expr { $notch_x + $floorplan(neck_width) }] \
  [expr { $partition_height + $channel_y + $floorplan(neck_reach) }]

# Vertical channel, kept for the sample clock trunk from its pin to the centre of the grid
# Two rows stay open at each trunk buffer (one at the foot), and nothing else is placed in the channel.
set east_column [expr { $partition_width + $channel_x }]
set north_row [expr { $partition_height + $channel_y }]
set bottom 0.0
foreach y [trunk_stops [expr { $partition_height + $channel_y / 2 }] $row_height] {
  if { $y - $tree(window) / 2 > $bottom } {
    keep_out $partition_width $bottom $east_column [expr { $y - $tree(window) / 2 }]
  }
  set bottom [expr { $y + $tree(window) / 2 }]
}
keep_out $partition_width $bottom $east_column $partition_height
keep_out $partition_width $north_row $east_column $die_height

set die_area [expr { $die_width * $die_height }]
set notch_area [expr { ($die_width - $notch_x) * ($die_height - $notch_y) }]
write_figures $report_dir/floorplan.txt [list \
  partition_um [format "%.2f x %.2f" $partition_width $partition_height] \
  channels_um [format "%.2f (vertical) %.2f (horizontal)" $channel_x $channel_y] \
  die_um [format "%.2f x %.2f" $die_width $die_height] \
  die_area_mm2 [format %.4f [expr { $die_area / 1e6 }]] \
  notch_um [format "x %.2f to %.2f, y %.2f to %.2f" $notch_x $die_width $notch_y $die_height] \
  outline_area_mm2 [format %.4f [expr { ($die_area - $notch_area) / 1e6 }]] \
  east_arm_um [format "%.2f x %.2f" [expr { $die_width - $notch_x }] $notch_y]]

save_stage
