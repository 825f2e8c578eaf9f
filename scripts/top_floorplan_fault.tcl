# A placed top with the south-east partition 20 um further south and the north-east one unmirrored,
# which the top floorplan check must reject.
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set southeast [$block findInst u_part_se]
lassign [$southeast getLocation] x y
$southeast setPlacementStatus PLACED
$southeast setLocation $x [expr {$y - round(20.0 * $micron)}]
$southeast setPlacementStatus FIRM

set northeast [$block findInst u_part_ne]
$northeast setPlacementStatus PLACED
$northeast setOrient R0
$northeast setPlacementStatus FIRM

write_db $::env(FAULT_DB)
