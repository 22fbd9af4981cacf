# Bad outline case: u_chain1 moved 10 um east

read_db $::env(OUTLINE_SOURCE_DB)
set block [ord::get_db_block]
set inst [$block findInst u_chain1]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 10 * [$block getDbUnitsPerMicron]}] $y
write_db $::env(OUTLINE_BAD_DB)
