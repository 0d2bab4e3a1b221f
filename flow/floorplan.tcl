source flow/common.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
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

# Facing pairs from the west edge: the left macro of a pair is mirrored so that its pins face the
# channel, and the pairs stand back to back. The history macro closes the north row, pins east.
# Macros stand on the site grid. Two backs stand at least the widest spacing of the macro's
# obstruction layers apart (72 nm on M4, for wide metal), because the full-size obstructions of
# two macros closer than that are a spacing marker for the router.
set site_width 0.054
set macro [[lindex $macros(previous) 0] getMaster]
set macro_width [expr {[$macro getWidth] / double($dbu)}]
set macro_height [expr {[$macro getHeight] / double($dbu)}]
set north_y [expr {$core_top - $macro_height}]
set back_gap 0.0
foreach box [$macro getObstructions] {
  set spacing [[$box getTechLayer] getSpacing [$box getDX] [$box getDY]]
  set back_gap [expr {max($back_gap, $spacing / double($dbu))}]
}
foreach {store y} [list previous $core_y current $north_y] {
  set x $core_x
  foreach inst $macros($store) position {0 1 2 3} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$position % 2 ? "R0" : "MY"}]
    set edge [expr {[[$inst getBBox] xMax] / double($dbu)}]
    if {$position % 2} {
      set x [expr {$site_width * ceil(($edge + $back_gap) / $site_width - 1e-6)}]
    } else {
      set x [expr {$site_width * round(($edge + $macro_channel) / $site_width)}]
    }
  }
}
place_macro -macro_name [[lindex $macros(history) 0] getName] -location [list $x $north_y] -orientation MY

foreach inst [concat $macros(previous) $macros(current) $macros(history)] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-48s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# HALOS AND BLOCKAGES
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The pin channels hold the read selects and hold buffers of their macros. A soft blockage over
# the mouth of each channel keeps the placer from filling it with other logic, so that the routes
# that leave the channel have room; legalization and repair may still use it.
foreach {store mouth_edge} {previous yMax current yMin} {
  foreach {left right} $macros($store) {
    set edge [[$left getBBox] $mouth_edge]
    set depth [expr {round($channel_mouth * $dbu)}]
    set bottom [expr {$mouth_edge eq "yMax" ? $edge - $depth : $edge}]
    set region [lmap value [list [[$left getBBox] xMax] $bottom [[$right getBBox] xMin] [expr {$bottom + $depth}]] {
      expr {$value / double($dbu)}
    }]
    create_blockage -region $region -soft
  }
}

save_stage floorplan
