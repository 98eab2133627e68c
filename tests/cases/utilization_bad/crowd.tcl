# A copy of a partition's start with a hard placement blockage across the middle of its core that
# takes 3% of the core, which lifts the start by about 4% of the free core

read_db $::env(CHECK_LAYOUT)
set block [ord::get_db_block]
lassign [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] [[$block getCoreArea] xMax] [[$block getCoreArea] yMax]] x1 y1 x2 y2
set height [expr { int(0.03 * ($y2 - $y1)) }]
set middle [expr { ($y1 + $y2) / 2 }]
odb::dbBlockage_create $block $x1 $middle $x2 [expr { $middle + $height }]
write_db $::env(CHECK_OUTPUT)
