read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# The right macro of the F(n-2) pair is mirrored like the left one, so its pins face east, and
# stays where it stood.
set inst [$block findInst {u_store_prev.gen_macro\[1\].u_sram.u_macro}]
if {$inst eq "NULL"} { error "no right macro of the F(n-2) pair" }
set box [$inst getBBox]
set west [$box xMin]
set south [$box yMin]
$inst setPlacementStatus PLACED
$inst setOrient MY
$inst setLocation $west $south
set shift [expr {$west - [[$inst getBBox] xMin]}]
$inst setLocation [expr {$west + $shift}] $south
$inst setPlacementStatus FIRM
write_def $::env(BAD_DEF)
