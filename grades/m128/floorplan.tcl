# Floorplan of the derivative: release 1.1's outline, with one row of five macros flush with the
# north edge from the west.
source flow/common.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lef { read_lef $lef }
read_verilog $::env(NETLIST)
link_design dei_top
source $::env(SETUP_DIR)/rc.tcl
source $::env(ESTIMATES_HOOK)

# CORE SIZE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core_area [expr {$core_width * $core_height}]
puts [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / $core_area}]]

set core_x $die_margin
set core_y $die_margin
set core_top [expr {$core_y + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $die_margin}] [expr {$core_height + 2 * $die_margin}]] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] $core_top]
source $tracks_file

# MACROS
foreach {store pattern count} $macro_stores {
  set found [macros_of_store $store]
  if {[llength $found] != $count} {
    error "store $store ($pattern) has [llength $found] macros, expected $count"
  }
  set macros($store) $found
}

# From the west edge: the history macro, mirrored (MY) so that its pins face east across the
# first channel; then each line store's pair, the left macro mirrored so that the two face each
# other across a channel, and the pairs back to back. Every macro is flush with the north edge, so
# the west edge stays clear below the history macro. Macros stand on the site grid. Two backs
# stand at least the widest spacing of the macro's obstruction layers apart (72 nm on M4, for
# wide metal), because the full-size obstructions of two macros closer than that are a spacing
# marker for the router.
set site_width 0.054
set back_gap 0.0
foreach inst [concat $macros(current) $macros(history)] {
  foreach box [[$inst getMaster] getObstructions] {
    set spacing [[$box getTechLayer] getSpacing [$box getDX] [$box getDY]]
    set back_gap [expr {max($back_gap, $spacing / double($dbu))}]
  }
}
# Each entry: the macro, its orientation, and what follows its east side
set row [list [lindex $macros(history) 0] MY channel]
foreach store {current previous} {
  lassign $macros($store) left right
  lappend row $left MY channel $right R0 back
}
set x $core_x
foreach {inst orientation after} $row {
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$core_top - $height}]] -orientation $orientation
  set edge [expr {[[$inst getBBox] xMax] / double($dbu)}]
  if {$after eq "channel"} {
    set x [expr {$site_width * round(($edge + $macro_channel) / $site_width)}]
  } else {
    set x [expr {$site_width * ceil(($edge + $back_gap) / $site_width - 1e-6)}]
  }
}

foreach {inst orientation after} $row {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-48s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set history_foot [expr {[[[lindex $macros(history) 0] getBBox] yMin] / double($dbu) - $core_y}]
if {abs($history_foot - $west_clear_height) > 0.001} {
  error [format "the history macro stands at %.3f um over the core's foot, not at %.3f" $history_foot $west_clear_height]
}

# HALOS AND BLOCKAGES
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The pin channels hold the read selects and hold buffers of their macros. A soft blockage over
# the mouth of each channel, at the foot of the shorter macro beside it, keeps the placer from
# filling it with other logic, so that the routes that leave the channel have room; legalization
# and repair may still use it.
foreach {left right} [list [lindex $macros(history) 0] [lindex $macros(current) 0] {*}$macros(current) {*}$macros(previous)] {
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  set foot [expr {max([$left_box yMin], [$right_box yMin])}]
  set region [lmap value [list [$left_box xMax] $foot [$right_box xMin] [expr {$foot + round($channel_mouth * $dbu)}]] {
    expr {$value / double($dbu)}
  }]
  create_blockage -region $region -soft
}

save_stage floorplan
