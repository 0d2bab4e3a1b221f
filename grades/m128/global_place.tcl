source flow/common.tcl
load_stage grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# WEST PINS BESIDE THE HISTORY MACRO
# Release 1.1's west pins run up the whole edge, so some lie beside the history macro. M5 to M7 are
# obstructed over it, short of its pin edge, so that those pins are reached along the die edge
# and never over the macro. The obstructions come after the grid, whose straps and vias over the
# macro they would otherwise remove.
set tech [[ord::get_db] getTech]
set history [macros_of_store history]
if {[llength $history] != 1} { error "[llength $history] history macros, expected 1" }
set box [$history getBBox]
foreach layer $obstructed_over_history {
  odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] \
    [expr {[$box xMax] - round($pin_edge_clearance * $dbu)}] [$box yMax]
}

# PASS-THROUGH STAGE TWO
# The pt_out_ pins lie on the north edge over the macro row, so stage two stands in the band's
# north side under them, and its wires cross the 84 um macros on M5 and M7. Left to the placer it
# goes up the pin channels, and the wires to the pins then crowd the strip above the macros. Each
# register and the inverter behind it are placed FIRM in the rows just under the macros' halo,
# near their own pin's x, those of twelve neighbouring pins in twelve rows.
set stage_rows 12
set macro_foot 1e30
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set macro_foot [expr {min($macro_foot, [[$inst getBBox] yMin])}] }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $macro_foot - round($macro_halo * $dbu)} { lappend rows [list [$box yMin] $row] }
}
set rows [lrange [lsort -integer -decreasing -index 0 $rows] 0 [expr {$stage_rows - 1}]]

# Each register drives its pin through an inverter, since the flops have only an inverted output.
proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
  return ""
}
set registers {}
foreach term [$block getBTerms] {
  if {![string match pt_out_data* [$term getName]]} continue
  set cells [list [driver_of [$term getNet]]]
  while {[lindex $cells 0] ne "" && ![string match u_passthru.stage_two* [[lindex $cells 0] getName]] && [llength $cells] < 3} {
    set input [lindex [lmap iterm [[lindex $cells 0] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    set cells [linsert $cells 0 [driver_of [$input getNet]]]
  }
  if {![string match u_passthru.stage_two* [[lindex $cells 0] getName]]} {
    error "[$term getName] is not driven by a stage-two register"
  }
  set box [$term getBBox]
  lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] $cells]
}
if {[llength $registers] != 288} { error "[llength $registers] stage-two registers, expected 288" }

# Fixed cells in each row, so that the registers go between the taps
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} { lappend fixed [$inst getBBox] }
}
proc free_x {x width y height} {
  foreach box $::fixed {
    if {[$box yMin] < $y + $height && [$box yMax] > $y && [$box xMin] < $x + $width && [$box xMax] > $x} {
      return [free_x [$box xMax] $width $y $height]
    }
  }
  return $x
}

set index 0
foreach entry [lsort -integer -index 0 $registers] {
  lassign $entry pin_x cells
  lassign [lindex $rows [expr {$index % $stage_rows}]] y row
  set width 0
  foreach inst $cells { incr width [[$inst getMaster] getWidth] }
  set height [[[lindex $cells 0] getMaster] getHeight]
  set site [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  if {![info exists next($row)]} { set next($row) $origin }
  set x [expr {max($next($row), $pin_x - $width / 2)}]
  set x [expr {$origin + $site * int(ceil(($x - $origin) / double($site)))}]
  set x [free_x $x $width $y $height]
  if {$x + $width > [[$row getBBox] xMax]} { error "no room for [[lindex $cells 0] getName] in row [$row getName]" }
  foreach inst $cells {
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend fixed [$inst getBBox]
    incr x [[$inst getMaster] getWidth]
  }
  set next($row) $x
  incr index
}
set spread [lmap entry $registers { [[lindex $entry 1 0] getBBox] xMin }]
puts [format "stage two: %d registers and their output cells FIRM in %d rows from y %.2f um, x %.2f to %.2f um" \
  [llength $registers] $stage_rows [expr {[lindex $rows end 0] / double($dbu)}] \
  [expr {[tcl::mathfunc::min {*}$spread] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$spread] / double($dbu)}]]

global_placement -timing_driven -density $place_density

# Timing-driven placement adds buffers, which need their supplies
global_connect

save_stage global_place
