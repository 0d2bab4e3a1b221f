source flow/common.tcl
load_stage global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# FREE AREA
# Points on a 1 um grid over the core that lie in no macro or its halo
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                       [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc in_macro {x y} {
  foreach box $::macros {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}
set points {}
set step $dbu
for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    if {![in_macro $x $y]} { lappend points [list $x $y] }
  }
}

proc farthest {centres} {
  set worst -1
  set where {}
  foreach point $::points {
    lassign $point x y
    set nearest 1e30
    foreach centre $centres {
      set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
      if {$distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $worst} { set worst $nearest; set where $point }
  }
  return [list $worst $where]
}

# CLUSTER SITES
# A regular grid first, each site that falls on a macro moved to the nearest free point, then a
# site at the farthest free point until every free point lies within the spare reach.
set columns [expr {int(ceil([$core dx] / ($spare_pitch * $dbu)))}]
set lines [expr {int(ceil([$core dy] / ($spare_pitch * $dbu)))}]
set centres {}
for {set column 0} {$column < $columns} {incr column} {
  for {set line 0} {$line < $lines} {incr line} {
    set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
    set y [expr {[$core yMin] + round(($line + 0.5) * [$core dy] / $lines)}]
    if {[in_macro $x $y]} {
      set best 1e30
      foreach point $points {
        set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
        if {$distance < $best} { set best $distance; set nearest $point }
      }
      lassign $nearest x y
    }
    lappend centres [list $x $y]
  }
}
set reach [expr {$spare_reach * $dbu}]
while {1} {
  lassign [farthest $centres] worst where
  if {$worst <= $reach} break
  lappend centres $where
}
puts [format "spare clusters: %d, farthest free point %.1f um from one" [llength $centres] [expr {$worst / double($dbu)}]]

# CLUSTERS
# Each cluster is laid out in rows of at most spare_cluster_width from its site; the legalizer
# fits it among the placed cells. Every gate input and flop D is held by the cluster's TIELO.
set scan_enable [$block findNet scan_en]
set clock [$block findNet vclk]
if {$scan_enable eq "NULL" || $clock eq "NULL"} { error "no scan_en or vclk net" }
set spare_area 0.0
set spare_cells 0
set index 0
foreach centre $centres {
  lassign $centre x0 y0
  set x0 [expr {$x0 - round($spare_cluster_width * $dbu / 2)}]
  set x0 [expr {max([$core xMin], $x0 - ($x0 - [$core xMin]) % $site_width)}]
  set y0 [expr {$y0 - ($y0 - [$core yMin]) % $row_height}]
  set x $x0
  set y $y0
  set tie_net [odb::dbNet_create $block spare_${index}_tie]
  $tie_net setSigType SIGNAL
  foreach {kind master count} $spare_cells_of_cluster {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "no spare master $master" }
    for {set number 0} {$number < $count} {incr number} {
      set name [expr {$count > 1 ? "spare_${index}_${kind}_$number" : "spare_${index}_$kind"}]
      set inst [odb::dbInst_create $block $cell $name]
      if {$x + [$cell getWidth] > $x0 + round($spare_cluster_width * $dbu)} {
        set x $x0
        incr y $row_height
        if {$y + $row_height > [$core yMax]} { set y [expr {$y0 - $row_height}] }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [$cell getWidth]
      set spare_area [expr {$spare_area + [$cell getWidth] * [$cell getHeight] / double($dbu * $dbu)}]
      incr spare_cells

      switch -glob -- $kind {
        tielo { [$inst findITerm L] connect $tie_net }
        tiehi { }
        flop {
          [$inst findITerm D] connect $tie_net
          [$inst findITerm SE] connect $scan_enable
          [$inst findITerm CLK] connect $clock
        }
        default {
          foreach term [$inst getITerms] {
            if {[$term isInputSignal]} { $term connect $tie_net }
          }
        }
      }
      if {$kind ne "flop"} { $inst setDoNotTouch 1 }
    }
  }
  $tie_net setDoNotTouch 1
  incr index
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "spare cells: %d, %.1f um2, %.2f%% of the other cells' %.1f um2" \
  $spare_cells $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area]

global_connect
save_stage spares
