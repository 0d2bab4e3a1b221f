# HELD WIRES
# The detailed router rips up and moves the wires of neighbours to make room for the nets that it
# routes, whatever their wire type. Special wiring it never moves. eco_hold_wires makes every
# routed net that is not in the given list special for the time of a route: its wire is detached
# and kept in the block as it is, and copies of the wire's shapes stand as special wiring, where
# the router sees them as fixed metal. eco_release_wires removes the copies and attaches each kept
# wire to its net again, so that those nets leave the route with the wiring they came with.

# A held wire on the low layers over a cell can shut its pins in (DRT-0073), and held wires around
# a violation can leave the router no room to mend it. The nets of such wires, over the boxes
# given (x0 y0 x1 y1 in database units), are not held, and are routed again with the changed nets.
proc eco_blocks_cells {wire cells layers itr shape} {
  set wbox [$wire getBBox]
  if {$wbox eq "NULL"} { return 0 }
  set near {}
  foreach box $cells {
    lassign $box x0 y0 x1 y1
    if {[$wbox xMax] < $x0 || [$wbox xMin] > $x1 || [$wbox yMax] < $y0 || [$wbox yMin] > $y1} continue
    lappend near $box
  }
  if {$near eq {}} { return 0 }
  $itr begin $wire
  while {[$itr next $shape]} {
    set layer [$shape getTechLayer]
    if {$layer eq "NULL" || [lsearch -exact $layers [$layer getName]] < 0} continue
    foreach box $near {
      lassign $box x0 y0 x1 y1
      if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} { return 1 }
    }
  }
  return 0
}

proc eco_hold_wires {routed_names cells low_layers} {
  set block [ord::get_db_block]
  set routed [dict create]
  foreach name $routed_names { dict set routed $name 1 }
  set held {}
  set freed {}
  set shapes 0
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[dict exists $routed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[eco_blocks_cells $wire $cells $low_layers $itr $shape]} {
      lappend freed [$net getName]
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { error "held wire of [$net getName]: a block via" }
        set box [$via getBBox]
        set x [expr {[$shape xMin] - [$box xMin]}]
        set y [expr {[$shape yMin] - [$box yMin]}]
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    $wire detach
    $net setSpecial
    lappend held $net $wire $swire
  }
  puts "held wires: [expr {[llength $held] / 3}] nets, $shapes shapes as special wiring"
  puts "not held, over [llength $cells] boxes on [join $low_layers {, }]: [llength $freed] nets: [lsort $freed]"
  return $held
}

proc eco_release_wires {held} {
  foreach {net wire swire} $held {
    if {[$net getWire] ne "NULL"} { error "held net [$net getName] was routed while held" }
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
  }
  puts "released wires: [expr {[llength $held] / 3}] nets"
}

# The router command; a stage that redefines detailed_route names the original here.
if {![info exists ::eco_router]} { set ::eco_router detailed_route }

# Routes with every net but the given ones held; args are the router's, -output_drc among them.
# Where the router finds a cell with no access point, the nets whose low wires cross that cell are
# let go; where it leaves violations, the nets whose low wires come within margin_um of one are
# let go. Each time the route goes on from the wires it has, up to eight rounds; a route that does
# not close fails.
proc eco_route_held {routed_names low_layers margin_um args} {
  set at [lsearch -exact $args -output_drc]
  if {$at < 0} { error "eco route: the router's -output_drc is needed" }
  set report [lindex $args [expr {$at + 1}]]
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set margin [expr {round($margin_um * $units)}]
  set boxes {}
  for {set round 1} {$round <= 8} {incr round} {
    set held [eco_hold_wires $routed_names $boxes $low_layers]
    utl::teeStringBegin
    set failed [catch {$::eco_router {*}$args} message]
    set log [utl::teeStringEnd]
    eco_release_wires $held
    if {$failed} {
      set added 0
      foreach text [lsort -unique [regexp -all -inline {No access point for [^ /]+/} $log]] {
        regexp {for ([^ /]+)/} $text -> name
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error $message }
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        puts "eco route: round $round, $name has no access point"
        incr added
      }
      if {!$added} { error $message }
      continue
    }
    set stream [open $report]
    set text [read $stream]
    close $stream
    set found [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
    if {![llength $found]} {
      if {[regexp {violation type} $text]} { error "eco route: violations without a box in $report" }
      puts "eco route: closed in round $round, [llength $boxes] boxes let go"
      return
    }
    foreach {all x0 y0 x1 y1} $found {
      lappend boxes [list [expr {round($x0 * $units) - $margin}] [expr {round($y0 * $units) - $margin}] \
                          [expr {round($x1 * $units) + $margin}] [expr {round($y1 * $units) + $margin}]]
    }
    puts "eco route: round $round left [expr {[llength $found] / 5}] violations"
  }
  error "eco route: not closed in eight rounds"
}
