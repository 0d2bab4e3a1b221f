source $::env(SETUP_DIR)/libs.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lef { read_lef $lef }
read_def $::env(PICTURE_DEF)
source $::env(ECO_CELLS)

# Wires would cover the cells, so only the cells' outlines are drawn.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}

# NEW CELLS
# Highlighted, with the window drawn round all of them and a margin
set dbu [$block getDbUnitsPerMicron]
set margin [expr {8 * $dbu}]
set box {}
foreach name $eco_new_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no cell $name in the layout" }
  select -type Inst -name [string map {\\ \\\\ [ \\[ ] \\] * \\*} [$inst getName]] -highlight 0
  set cell [$inst getBBox]
  if {![llength $box]} {
    set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
  } else {
    lassign $box x1 y1 x2 y2
    set box [list [expr {min($x1, [$cell xMin])}] [expr {min($y1, [$cell yMin])}] [expr {max($x2, [$cell xMax])}] [expr {max($y2, [$cell yMax])}]]
  }
}
lassign $box x1 y1 x2 y2
set area [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] { expr {double($value) / $dbu} }]
puts "new cells within [format {%.1f %.1f %.1f %.1f} {*}$area] um"
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.05}]
save_image -area $area -resolution $resolution $::env(PICTURE)
