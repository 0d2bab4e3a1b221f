read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# The history macro drops from the north edge to the core's foot, still at the west edge
set inst [$block findInst u_hist.u_sram.u_macro]
if {$inst eq "NULL"} { error "no history macro" }
set core [$block getCoreArea]
$inst setPlacementStatus PLACED
$inst setLocation [[$inst getBBox] xMin] [$core yMin]
$inst setPlacementStatus FIRM
write_def $::env(BAD_DEF)
