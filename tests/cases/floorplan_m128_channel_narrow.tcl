read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The right macro of the F(n) pair moves 20 sites west, into its channel
set inst [$block findInst {u_store_cur.gen_macro\[1\].u_sram.u_macro}]
if {$inst eq "NULL"} { error "no right macro of the F(n) pair" }
set box [$inst getBBox]
$inst setPlacementStatus PLACED
$inst setLocation [expr {[$box xMin] - round(1.08 * $dbu)}] [$box yMin]
$inst setPlacementStatus FIRM
write_def $::env(BAD_DEF)
