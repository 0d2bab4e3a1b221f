source flow/common.tcl
source flow/corners.tcl
source flow/report.tcl
source $::env(ECO_PATCH)
set ::clock_tree_built 1
load_stage start
define_scenes
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_dir [file dirname $::env(ECO_START)]

# ENDPOINTS
# The register inputs that the proof found changed, with the slack that the grade's extracted
# layout gives them
proc endpoint_pins {} {
  set stream [open $::flow_dir/cones.txt]
  set text [read $stream]
  close $stream
  if {![regexp {changed points \(instance or port, pin\):\n((?:  \S+ \S+\n)+)} $text -> lines]} {
    error "no changed points in the cones report"
  }
  set pins {}
  foreach {name pin} $lines {
    if {$name eq "port"} { error "a changed output port, $pin, which no spare gate may drive" }
    dict set pins "$name/$pin" [get_pins "$name/$pin"]
  }
  return $pins
}

proc endpoint_slacks {pins} {
  set slacks {}
  dict for {name pin} $pins {
    dict set slacks $name [list [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  return $slacks
}

proc getdef {dictionary key} {
  if {[dict exists $dictionary $key]} { return [dict get $dictionary $key] }
  return {}
}

foreach scene {slow fast} { read_spef -corner $scene $start_dir/final_$scene.spef }
set endpoints [endpoint_pins]
if {![dict size $endpoints]} { error "no update endpoints found" }
set extracted [endpoint_slacks $endpoints]

# Placement estimates before the change, so that its effect can be read on one wire model
estimate_parasitics -placement
set estimated_before [endpoint_slacks $endpoints]

# FREE SPARES
# A spare gate is free while its output drives nothing.
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> cluster kind]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] ne "NULL"} continue
  dict lappend free $kind $inst
}

# PIN ACCESS UNDER THE HELD WIRING
# A pin is reachable when an M2 track crosses its M1 shape clear of every other net's M2 wire and
# via, the spare's own tie net aside, since that net is routed again.
set m2 [[ord::get_db_tech] findLayer M2]
set tracks [[$block findTrackGrid $m2] getGridY]
set clearance [expr {round(0.036 * $dbu)}]
set obstacles {}
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set spare_boxes {}
foreach {kind insts} $free {
  foreach inst $insts {
    set box [$inst getBBox]
    lappend spare_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [string match spare_*_tie [$net getName]]} continue
  set wbox [$wire getBBox]
  if {$wbox eq "NULL"} continue
  set near 0
  foreach box $spare_boxes {
    lassign $box x0 y0 x1 y1
    if {[$wbox xMax] >= $x0 && [$wbox xMin] <= $x1 && [$wbox yMax] >= $y0 && [$wbox yMin] <= $y1} { set near 1; break }
  }
  if {!$near} continue
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      lappend obstacles [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    } elseif {[[$shape getTechLayer] getName] eq "M2"} {
      lappend obstacles [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}

proc pin_reachable {term} {
  set box [$term getBBox]
  foreach y $::tracks {
    if {$y < [$box yMin] || $y > [$box yMax]} continue
    set blocked 0
    foreach obstacle $::obstacles {
      lassign $obstacle x0 y0 x1 y1
      if {$y0 - $::clearance <= $y && $y1 + $::clearance >= $y && $x1 > [$box xMin] && $x0 < [$box xMax]} { set blocked 1; break }
    }
    if {!$blocked} { return 1 }
  }
  return 0
}

proc spare_reachable {inst pins} {
  foreach pin $pins {
    if {![pin_reachable [$inst findITerm $pin]]} { return 0 }
  }
  return 1
}

# ANCHORS
# Each pin of a new gate pulls it toward the nearest pin of its candidate nets, toward the pins
# that its output takes over, and toward the other new gates it meets.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_points {net} {
  set points {}
  foreach term [$net getITerms] { lappend points [centre [$term getInst]] }
  return $points
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
  if {$net eq "NULL"} { error "no net $name in the layout" }
  return $net
}

set gate_pins {}
set gate_kind {}
set fixed_points {}
set gate_links {}
foreach entry $eco_spare_gates {
  lassign $entry name kind master pins
  dict set gate_kind $name $kind
  dict set gate_pins $name [dict keys $pins]
  dict set fixed_points $name {}
  dict set gate_links $name {}
}
foreach entry $eco_spare_gates {
  lassign $entry name kind master pins
  foreach {pin target} $pins {
    lassign $target type what
    if {$type eq "new"} {
      dict lappend gate_links $name $what
      dict lappend gate_links $what $name
    } else {
      set points {}
      foreach candidate $what { lappend points {*}[net_points [find_net $candidate]] }
      dict lappend fixed_points $name $points
    }
  }
}
foreach entry $eco_spare_moves {
  lassign $entry name pin target
  lassign $target type what
  if {$type ne "new"} continue
  dict lappend fixed_points $what [list [centre [$block findInst $name]]]
}

# Each group of points counts by its nearest member.
proc gate_cost {name point places} {
  set cost 0
  foreach points [dict get $::fixed_points $name] {
    set nearest 1e30
    foreach other $points { set nearest [expr {min($nearest, [distance $point $other])}] }
    set cost [expr {$cost + $nearest}]
  }
  foreach other [dict get $::gate_links $name] {
    if {[dict exists $places $other]} { set cost [expr {$cost + [distance $point [dict get $places $other]]}] }
  }
  return $cost
}

# BINDING
# Gates take spares in turn, over three passes so that linked gates settle near each other. A
# spare whose pins cannot be reached is skipped.
set bound {}
set places {}
set unreachable {}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach entry $eco_spare_gates {
    lassign $entry name kind
    if {[dict exists $bound $name]} {
      dict unset places $name
      dict unset bound $name
    }
    set taken [dict values $bound]
    set best ""
    foreach inst [dict get $free $kind] {
      if {[lsearch -exact $taken $inst] >= 0 || [dict exists $unreachable [$inst getName]]} continue
      set cost [gate_cost $name [centre $inst] $places]
      if {$best eq "" || $cost < $best_cost} {
        if {![spare_reachable $inst [concat [dict get $gate_pins $name] Y]]} {
          dict set unreachable [$inst getName] 1
          continue
        }
        set best $inst
        set best_cost $cost
      }
    }
    if {$best eq ""} { error "no free $kind spare with reachable pins for $name" }
    dict set bound $name $best
    dict set places $name [centre $best]
  }
}
puts "spares skipped for pin access: [dict size $unreachable]"

# CONNECTIONS
# A spare's inputs leave its tie net. Of a reference's candidate nets, the one with a pin nearest
# the spare is taken.
set touched {}
proc attach {term net} {
  set old [$term getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    # the spares' tie nets are held against repair
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $term disconnect
    $old setDoNotTouch $held
  }
  $term connect $net
  dict set ::touched [$net getName] 1
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
  }
  return $net
}

proc nearest_net {candidates point} {
  set best ""
  foreach name $candidates {
    set net [find_net $name]
    foreach other [net_points $net] {
      set gap [distance $point $other]
      if {$best eq "" || $gap < $best_gap} { set best $net; set best_gap $gap }
    }
  }
  return $best
}

set chosen {}
foreach entry $eco_spare_gates {
  lassign $entry name kind master pins
  set inst [dict get $bound $name]
  $inst setDoNotTouch 0
  foreach {pin target} $pins {
    lassign $target type what
    if {$type eq "new"} {
      set net [new_net $what]
    } else {
      set net [nearest_net $what [centre $inst]]
      dict set chosen "$name/$pin" [$net getName]
    }
    attach [$inst findITerm $pin] $net
  }
  attach [$inst findITerm Y] [new_net $name]
  $inst setDoNotTouch 1
}
foreach entry $eco_spare_moves {
  lassign $entry name pin target
  lassign $target type what
  set inst [$block findInst $name]
  if {$type eq "new"} {
    set net [new_net $what]
  } else {
    set net [nearest_net $what [centre $inst]]
  }
  attach [$inst findITerm $pin] $net
}

# TIMING BEFORE ROUTING
# The change in slack on placement estimates, added to the extracted slack of the grade
estimate_parasitics -placement
set estimated_after [endpoint_slacks $endpoints]
set predicted {}
set worst_setup 1e30
set worst_hold 1e30
foreach pin [dict keys $extracted] {
  set value {}
  foreach side {0 1} {
    lappend value [expr {[lindex [dict get $extracted $pin] $side] + [lindex [dict get $estimated_after $pin] $side] \
                         - [lindex [dict get $estimated_before $pin] $side]}]
  }
  dict set predicted $pin $value
  set worst_setup [expr {min($worst_setup, [lindex $value 0])}]
}

# The endpoints that each gate reaches through the new nets
set reached {}
foreach entry $eco_spare_moves {
  lassign $entry name pin target
  lassign $target type what
  if {$type ne "new"} continue
  set inst [$block findInst $name]
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend reached $what "$name/$pin"
  } else {
    foreach term [[[$inst findITerm Y] getNet] getITerms] {
      if {[[$term getMTerm] getName] eq "D"} { dict lappend reached $what "[string map {\\ {}} [[$term getInst] getName]]/D" }
    }
  }
}
for {set pass 0} {$pass < [llength $eco_spare_gates]} {incr pass} {
  foreach entry $eco_spare_gates {
    lassign $entry name kind master pins
    foreach {pin target} $pins {
      lassign $target type what
      if {$type eq "new" && [dict exists $reached $name]} {
        dict set reached $what [lsort -unique [concat [getdef $reached $what] [dict get $reached $name]]]
      }
    }
  }
}
proc worst_of {pins slacks side} {
  set worst 1e30
  foreach pin $pins {
    if {[dict exists $slacks $pin]} { set worst [expr {min($worst, [lindex [dict get $slacks $pin] $side])}] }
  }
  return $worst
}

# RECORD
set file [open $flow_dir/eco2_bind.txt w]
puts $file [format "update endpoints: %d; worst setup slack at SS: %.1f ps extracted, %.1f ps predicted after binding" \
  [dict size $endpoints] [tcl::mathfunc::min {*}[lmap v [dict values $extracted] { lindex $v 0 }]] $worst_setup]
puts $file "spares skipped for pin access: [dict size $unreachable]"
puts $file "\nbinding (gate, spare, cluster, wire to its pins in um, worst endpoint slack it reaches before and predicted after, ps)"
foreach entry $eco_spare_gates {
  lassign $entry name kind
  set inst [dict get $bound $name]
  regexp {^spare_([0-9]+)_} [$inst getName] -> cluster
  set length [expr {[gate_cost $name [centre $inst] $places] / double($dbu)}]
  set pins [getdef $reached $name]
  puts $file [format "  %-14s %-18s %3s %7.1f %7.1f %7.1f  %d endpoints" $name [$inst getName] $cluster $length \
    [worst_of $pins $extracted 0] [worst_of $pins $predicted 0] [llength $pins]]
}
puts $file "\nnets chosen among equal candidates"
dict for {pin net} $chosen { puts $file "  $pin: $net" }
puts $file "\nendpoint slack at SS (setup) and FF (hold), ps: extracted before, predicted after"
foreach pin [lsort -dictionary [dict keys $extracted]] {
  lassign [dict get $extracted $pin] setup hold
  lassign [dict get $predicted $pin] after_setup after_hold
  puts $file [format "  %-50s %7.1f %7.1f  %7.1f %7.1f" $pin $setup $hold $after_setup $after_hold]
}
puts $file "\nnets with changed pins: [dict size $touched]"
foreach name [lsort [dict keys $touched]] { puts $file "  net $name" }
close $file

if {$worst_setup < 0} { error [format "the bound paths miss setup before routing: %.1f ps" $worst_setup] }

set file [open $flow_dir/eco2_touched.tcl w]
puts $file [list set eco_touched [dict keys $touched]]
puts $file [list set eco_new_cells [lmap inst [dict values $bound] { $inst getName }]]
close $file

save_stage eco2_bind
