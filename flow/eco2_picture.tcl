source $::env(SETUP_DIR)/libs.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lef { read_lef $lef }
read_def $::env(PICTURE_DEF)
source $::env(ECO_CELLS)

# Only the wires of the nets that the ECO routed are drawn, over the cells' outlines. The other
# nets lose their wires in this session alone.
set block [ord::get_db_block]
set keep {}
foreach name $eco_touched { dict set keep $name 1 }
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
  } elseif {![dict exists $keep [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false
foreach layer {M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} { gui::set_display_controls "Layers/$layer" visible true }
gui::set_display_controls "Blockages/*" visible false

# USED SPARES
set dbu [$block getDbUnitsPerMicron]
set box {}
proc grow {box rect} {
  if {![llength $box]} { return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] }
  lassign $box x1 y1 x2 y2
  return [list [expr {min($x1, [$rect xMin])}] [expr {min($y1, [$rect yMin])}] [expr {max($x2, [$rect xMax])}] [expr {max($y2, [$rect yMax])}]]
}
foreach name $eco_new_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no cell $name in the layout" }
  select -type Inst -name [string map {\\ \\\\ [ \\[ ] \\] * \\*} [$inst getName]] -highlight 0
  set box [grow $box [$inst getBBox]]
}
foreach name $eco_touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [string match spare_*_tie $name]} continue
  foreach term [$net getITerms] { set box [grow $box [[$term getInst] getBBox]] }
}
set margin [expr {5 * $dbu}]
lassign $box x1 y1 x2 y2
set area [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] { expr {double($value) / $dbu} }]
puts "new cells and wires within [format {%.1f %.1f %.1f %.1f} {*}$area] um"
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.05}]
save_image -area $area -resolution $resolution $::env(PICTURE)
