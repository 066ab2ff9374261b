read_db $::env(DESIGN_DB)
set block [ord::get_db_block]

# M6 is closed across the core over the middle fifth of its height, under the saved global
# routes, so the guides that cross the band overflow it.
set core [$block getCoreArea]
set height [expr {[$core yMax] - [$core yMin]}]
set bottom [expr {[$core yMin] + 2 * $height / 5}]
set top [expr {$bottom + $height / 5}]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] [$core xMin] $bottom [$core xMax] $top
write_db $::env(BAD_DB)
puts "closed M6 from y [ord::dbu_to_microns $bottom] to [ord::dbu_to_microns $top] um"
