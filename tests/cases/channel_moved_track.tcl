# Bad top for the channel check: u_track0 moved 10.08 um north, and the track
# abstract one row taller than the floorplanned partition

set db [odb::dbDatabase_create]
odb::read_db $db $::env(CHANNEL_SOURCE)
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]

set track [$block findInst u_track0]
set status [$track getPlacementStatus]
$track setPlacementStatus PLACED
lassign [$track getLocation] x y
$track setLocation $x [expr {$y + round(10.08 * $dbu)}]
$track setPlacementStatus $status

set master [$track getMaster]
$master setHeight [expr {[$master getHeight] + round(3.78 * $dbu)}]

odb::write_db $db $::env(CHANNEL_DB)
