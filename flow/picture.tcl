source $::env(SETUP_DIR)/libs.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lef { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Cells, macros and pins: the grid's straps and supply pins would hide them, so this session
# drops them.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
  }
}
save_image -resolution 0.15 $::env(PICTURE)
