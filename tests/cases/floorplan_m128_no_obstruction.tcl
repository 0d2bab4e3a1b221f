read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# The routing obstructions over the history macro are taken away, so that the west pins beside it
# could be reached over it.
set removed 0
foreach obstruction [$block getObstructions] {
  set layer [[$obstruction getBBox] getTechLayer]
  if {$layer ne "NULL" && [$layer getName] in {M5 M6 M7}} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {!$removed} { error "no routing obstruction to remove" }
puts "$removed routing obstructions removed"
write_def $::env(BAD_DEF)
