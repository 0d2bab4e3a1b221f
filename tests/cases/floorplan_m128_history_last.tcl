read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [expr {round(0.054 * $dbu)}]

# The history macro ends the row instead of starting it, a channel east of the F(n-2) pair
set inst [$block findInst u_hist.u_sram.u_macro]
if {$inst eq "NULL"} { error "no history macro" }
set east 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] isBlock]} { set east [expr {max($east, [[$macro getBBox] xMax])}] }
}
set x [expr {$site * round(($east + 14.0 * $dbu) / $site)}]
$inst setPlacementStatus PLACED
$inst setLocation $x [[$inst getBBox] yMin]
$inst setPlacementStatus FIRM
write_def $::env(BAD_DEF)
