read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# The highest west pin under the history macro is reached on M5 from over the macro, and on M4
# from there to the pin.
set macro [$block findInst u_hist.u_sram.u_macro]
if {$macro eq "NULL"} { error "no history macro" }
set box [$macro getBBox]
set term ""
foreach candidate [$block getBTerms] {
  set pin [$candidate getBBox]
  if {[$pin xMin] > [[$block getDieArea] xMin] || [$pin yMax] > [$box yMin]} continue
  if {$term eq "" || [$pin yMin] > [[$term getBBox] yMin]} { set term $candidate }
}
if {$term eq ""} { error "no west pin under the history macro" }
set pin [$term getBBox]
set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
set x [expr {([$box xMin] + [$box xMax]) / 2}]

set net [$term getNet]
if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M4] ROUTED
$encoder addPoint [$pin xMin] $y
$encoder addPoint $x $y
$encoder addTechVia [$tech findVia VIA45]
$encoder addPoint $x [$box yMax]
$encoder end
puts "[$net getName] drawn over [$macro getName]"
write_def $::env(BAD_DEF)
