source $::env(SETUP_DIR)/libs.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lef { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Macros, cells and signal routing: the supply mesh would cover them, so this session drops it.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}
save_image -resolution 0.3 $::env(PICTURE)
