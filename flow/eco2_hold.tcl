source flow/common.tcl
source flow/corners.tcl
source flow/report.tcl
source eco/eco2/settings.tcl
set ::clock_tree_built 1

# ECO2_HOLD_PASS counts the passes. The first starts from the checked gates. A later one starts
# from the route before it, and takes the endpoints that the new wires' coupling took below the
# selection, since a rerouted neighbour can take over 2 ps off an endpoint that has no spare.
set pass $::env(ECO2_HOLD_PASS)
set start [expr {$pass == 1 ? "eco2_gates" : "eco2_hold[expr {$pass - 1}]_route"}]
set earlier_bound {}
set earlier_unmet {}
for {set before 1} {$before < $pass} {incr before} {
  source $flow_dir/eco2_hold${before}_touched.tcl
  lappend earlier_bound {*}$eco2_hold_bound
  set earlier_unmet [dict merge $earlier_unmet $eco2_hold_unmet]
}
load_stage $start
define_scenes
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set spef $flow_dir/${start}_rcx.spef
if {![file exists $spef]} { error "no parasitics '$spef'" }
foreach scene {slow fast} { read_spef -corner $scene $spef }

# ENDPOINT FIGURES
# Setup at SS and hold at SS and FF of every endpoint. Unless port_margin is 0, the port registers
# carry what their 8 ps exceed the margin by, so that they keep 8 ps in all.
set endpoint_pins {}
proc endpoint_figures {{port_margin 1}} {
  port_hold_uncertainty $port_margin $::eco2_hold_margin
  set figures {}
  foreach {key side scene} {setup max slow hold_ss min slow hold_ff min fast} {
    foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      dict set figures $name $key [get_property $path slack]
      dict set ::endpoint_pins $name $pin
    }
  }
  port_hold_uncertainty 0
  return $figures
}

proc figure {figures name key} {
  if {[dict exists $figures $name $key]} { return [dict get $figures $name $key] }
  return 1e30
}

# The extracted figure with the change in the estimates since the binding began
proc predicted {name key} {
  return [expr {[figure $::extracted $name $key] + [figure $::estimated_after $name $key] \
                - [figure $::estimated_before $name $key]}]
}

# The endpoints below the selection go in the order of their figures without the port margin,
# which sign-off reads, so that the port registers take what spares the others leave.
set extracted [endpoint_figures]
set plain [endpoint_figures 0]
set selected {}
dict for {name entry} $extracted {
  if {$name in $earlier_bound || [dict exists $earlier_unmet $name]} continue
  if {min([figure $extracted $name hold_ff], [figure $extracted $name hold_ss]) >= $eco2_hold_select} continue
  lappend selected [list $name [expr {min([figure $plain $name hold_ff], [figure $plain $name hold_ss])}]]
}
set selected [lmap entry [lsort -real -index 1 $selected] { lindex $entry 0 }]
puts "eco2 hold: pass $pass on $start, [llength $selected] endpoints below [format %.1f $eco2_hold_select] ps"

# FREE SPARES
# The free buffers and inverters of each cluster whose pins an M2 track reaches clear of every
# other net's M2 wire and via, as in the gates' binding
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_(buf|inv)_[0-9]+$} [$inst getName] -> cluster kind]} continue
  if {[[$inst findITerm Y] getNet] ne "NULL"} continue
  lappend spares $inst
}

set m2 [[ord::get_db_tech] findLayer M2]
set tracks [[$block findTrackGrid $m2] getGridY]
set clearance [expr {round(0.036 * $dbu)}]
set spare_boxes [lmap inst $spares {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set obstacles {}
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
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
    if {[$shape isVia] || [[$shape getTechLayer] getName] eq "M2"} {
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

set free_buffers {}
set free_inverters {}
set skipped 0
foreach inst $spares {
  if {![pin_reachable [$inst findITerm A]] || ![pin_reachable [$inst findITerm Y]]} { incr skipped; continue }
  regexp {^spare_([0-9]+)_(buf|inv)_} [$inst getName] -> cluster kind
  if {$kind eq "buf"} { lappend free_buffers $inst } else { dict lappend free_inverters $cluster $inst }
}
puts "eco2 hold: [llength $free_buffers] free buffers, [llength [concat {*}[dict values $free_inverters]]] free inverters, $skipped skipped for pin access"

# CANDIDATES
# A buffer, or the first two free inverters of a cluster, each costed by the wire from the
# nearest other pin of the endpoint's net through the spare to the endpoint. A spare that adds
# more than eco2_hold_reach of wire is no candidate.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc term_point {term} {
  lassign [$term getAvgXY] found x y
  if {$found} { return [list $x $y] }
  return [centre [$term getInst]]
}

proc net_points {net skip} {
  set points {}
  foreach term [$net getITerms] {
    if {$term ne $skip} { lappend points [term_point $term] }
  }
  foreach term [$net getBTerms] {
    set box [$term getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

proc nearest {point points} {
  set best 1e30
  foreach other $points { set best [expr {min($best, [distance $point $other])}] }
  return $best
}

proc endpoint_term {name} {
  set name [string map {\\ {}} $name]
  set at [string last / $name]
  set inst [$::block findInst [string range $name 0 [expr {$at - 1}]]]
  if {$inst eq "NULL"} { error "eco2 hold: no instance for $name" }
  set term [$inst findITerm [string range $name [expr {$at + 1}] end]]
  if {$term eq "NULL"} { error "eco2 hold: no pin for $name" }
  return $term
}

proc candidates {term taken tried} {
  set end [term_point $term]
  set points [net_points [$term getNet] $term]
  set reach [expr {[nearest $end $points] + $::eco2_hold_reach * $::dbu}]
  set found {}
  foreach inst $::free_buffers {
    if {[dict exists $taken $inst] || [list $inst] in $tried} continue
    set spot [centre $inst]
    set cost [expr {[nearest $spot $points] + [distance $spot $end]}]
    if {$cost <= $reach} { lappend found [list [list $inst] $cost] }
  }
  dict for {cluster insts} $::free_inverters {
    set pair {}
    foreach inst $insts {
      if {![dict exists $taken $inst]} { lappend pair $inst }
      if {[llength $pair] == 2} break
    }
    if {[llength $pair] < 2} continue
    lassign $pair first second
    if {[nearest [centre $second] $points] < [nearest [centre $first] $points]} { set pair [list $second $first] }
    if {$pair in $tried} continue
    lassign $pair first second
    set cost [expr {[nearest [centre $first] $points] + [distance [centre $first] [centre $second]] \
                    + [distance [centre $second] $end]}]
    if {$cost <= $reach} { lappend found [list $pair $cost] }
  }
  return [lsort -real -index 1 $found]
}

# CONNECTIONS
# A spare's input leaves its cluster's tie net for the endpoint's net, and the endpoint moves to
# the spare's output. The tie nets and the spares are held against repair.
proc attach {term net} {
  set old [$term getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $term disconnect
    $old setDoNotTouch $held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $term connect $net
  $net setDoNotTouch $held
}

proc bind {index term cells} {
  set net [$term getNet]
  set names [expr {[llength $cells] == 1 ? [list eco2_hold${::pass}_$index] : [list eco2_hold${::pass}_${index}_link eco2_hold${::pass}_$index]}]
  foreach inst $cells name $names {
    $inst setDoNotTouch 0
    attach [$inst findITerm A] $net
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "eco2 hold: a net $name exists already" }
    $net setSigType SIGNAL
    attach [$inst findITerm Y] $net
    $inst setDoNotTouch 1
  }
  attach $term $net
}

# The endpoint returns to its net, each spare's input to its tie net, and the new nets go.
proc unbind {term cells ties} {
  attach $term [[[lindex $cells 0] findITerm A] getNet]
  foreach inst $cells { $inst setDoNotTouch 0 }
  foreach inst $cells tie $ties {
    set output [[$inst findITerm Y] getNet]
    [$inst findITerm Y] disconnect
    attach [$inst findITerm A] $tie
    odb::dbNet_destroy $output
  }
  foreach inst $cells { $inst setDoNotTouch 1 }
}

# Pins over their slew or capacitance limit
proc limit_pins {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set pins {}
  foreach {all name} [regexp -all -inline -line {^(\S+)[ \t].*\(VIOLATED\)$} $text] { dict set pins $name 1 }
  return $pins
}

# BINDING
# Endpoints in that order, each to its cheapest candidate left. After each round the bindings are
# timed on estimates. One whose new wire takes an endpoint's setup at SS lower and below
# eco2_hold_setup goes back, whether the endpoint is its own or lies behind the net that it loads,
# as does one that puts a pin over its slew or capacitance limit, and, until the last round, one
# that leaves its own endpoint short of eco2_hold_target. Each endpoint then tries its next
# candidate.
estimate_parasitics -placement
set estimated_before [endpoint_figures]
set estimated_after $estimated_before
set limits_before [limit_pins]

proc release {name why} {
  lassign [dict get $::bindings $name] cells net ties
  puts "eco2 hold: round $::round, $name back: $why"
  unbind [endpoint_term $name] $cells [lmap tie $ties { $::block findNet $tie }]
  foreach inst $cells { dict unset ::taken $inst }
  dict unset ::bindings $name
  lappend ::pending $name
  dict set ::last_reason $name $why
}

set rounds 6
set joined 0
set bindings {}
set taken {}
set tried {}
set unmet {}
set last_reason {}
set index 0
set pending $selected
for {set round 1} {$round <= $rounds && [llength $pending]} {incr round} {
  foreach name $pending {
    if {[get_property [dict get $endpoint_pins $name] is_port]} {
      dict set unmet $name "output port, no spare inside the block"
      continue
    }
    set term [endpoint_term $name]
    if {![dict exists $tried $name]} { dict set tried $name {} }
    set options [candidates $term $taken [dict get $tried $name]]
    if {![llength $options]} {
      dict set unmet $name [expr {[dict exists $last_reason $name] ? [dict get $last_reason $name] \
                                    : "no free spare within [format %.0f $eco2_hold_reach] um"}]
      continue
    }
    lassign [lindex $options 0] cells cost
    set original [nearest [term_point $term] [net_points [$term getNet] $term]]
    set net [[$term getNet] getName]
    set ties [lmap inst $cells { [[$inst findITerm A] getNet] getName }]
    incr index
    bind $index $term $cells
    foreach inst $cells { dict set taken $inst 1 }
    dict set bindings $name [list $cells $net $ties [expr {($cost - $original) / double($dbu)}] $round]
    dict set tried $name [concat [dict get $tried $name] [list $cells]]
  }

  estimate_parasitics -placement
  set estimated_after [endpoint_figures]
  set pending {}
  dict for {end entry} $estimated_after {
    set setup [predicted $end setup]
    if {$setup >= $eco2_hold_setup || $setup >= [figure $extracted $end setup]} continue
    set path [lindex [find_timing_paths -path_delay max -scenes slow -to [dict get $endpoint_pins $end]] 0]
    set nets {}
    foreach point [get_property $path points] {
      set net [get_nets -quiet -of_objects [get_property $point pin]]
      if {$net ne ""} { dict set nets [get_full_name $net] 1 }
    }
    foreach name [dict keys $bindings] {
      set net [lindex [dict get $bindings $name] 1]
      if {$name eq $end || [dict exists $nets $net]} {
        release $name [format "setup %.1f ps at SS at %s" $setup $end]
      }
    }
  }
  dict for {name value} [limit_pins] {
    if {[dict exists $limits_before $name]} continue
    set object [get_pins -quiet $name]
    if {$object eq ""} { set object [get_ports -quiet $name] }
    set net [get_full_name [get_nets -quiet -of_objects $object]]
    foreach bound [dict keys $bindings] {
      lassign [dict get $bindings $bound] cells driven
      set nets [concat [list $driven] [lmap inst $cells { [[$inst findITerm Y] getNet] getName }]]
      if {$net in $nets} { release $bound "slew or capacitance over the limit at $name" }
    }
  }
  if {$round < $rounds} {
    foreach name [dict keys $bindings] {
      set hold [expr {min([predicted $name hold_ff], [predicted $name hold_ss])}]
      if {$hold < $eco2_hold_target} { release $name [format "hold %.1f ps with the spare" $hold] }
    }
    # An endpoint that a binding took below the selection, as a sink of a net that hands a long
    # branch to a spare, takes a spare of its own in the next round.
    dict for {name entry} $estimated_after {
      if {[dict exists $bindings $name] || [dict exists $unmet $name] || $name in $pending} continue
      if {min([predicted $name hold_ff], [predicted $name hold_ss]) >= $eco2_hold_select} continue
      puts [format "eco2 hold: round %d, %s joins at %.1f ps" $round $name [expr {min([predicted $name hold_ff], [predicted $name hold_ss])}]]
      lappend pending $name
      lappend selected $name
      incr joined
    }
  }
  if {[llength $pending]} {
    estimate_parasitics -placement
    set estimated_after [endpoint_figures]
  }
}
foreach name $pending { dict set unmet $name [dict get $last_reason $name] }

# Nets whose pins changed: the endpoints' nets, the tie nets and the new nets
set touched {}
dict for {name binding} $bindings {
  lassign $binding cells net ties
  foreach changed [concat [list $net] $ties] { dict set touched $changed 1 }
  foreach inst $cells { dict set touched [[[$inst findITerm Y] getNet] getName] 1 }
}

# RECORD
set buffers 0
set pairs 0
dict for {name binding} $bindings {
  if {[llength [lindex $binding 0]] == 1} { incr buffers } else { incr pairs }
}
dict for {name binding} $bindings {
  if {[predicted $name hold_ff] < $eco2_hold_target || [predicted $name hold_ss] < $eco2_hold_target} {
    dict set unmet $name [format "predicted %.1f ps with its spare" [expr {min([predicted $name hold_ff], [predicted $name hold_ss])}]]
  }
}
set worst {}
foreach key {setup hold_ss hold_ff} {
  set low_before 1e30
  set low_after 1e30
  dict for {name entry} $extracted {
    set low_before [expr {min($low_before, [figure $extracted $name $key])}]
    set low_after [expr {min($low_after, [predicted $name $key])}]
  }
  dict set worst $key [list $low_before $low_after]
}

set file [open $flow_dir/eco2_hold$pass.txt w]
puts $file [format "endpoints below %.1f ps: %d, and %d that the bindings took below it; bound: %d (BUFx4 %d, INVx2 pairs %d); unmet: %d" \
  $eco2_hold_select [expr {[llength $selected] - $joined}] $joined [dict size $bindings] $buffers $pairs [dict size $unmet]]
puts $file [format "worst of every endpoint, ps, extracted and predicted: setup at SS %.1f, %.1f; hold at SS %.1f, %.1f; hold at FF %.1f, %.1f" \
  {*}[dict get $worst setup] {*}[dict get $worst hold_ss] {*}[dict get $worst hold_ff]]
puts $file [format "the port registers' figures carry %.1f ps more" [expr {max(0, $port_hold_margin - $eco2_hold_margin)}]]
puts $file "\nbinding (endpoint, spares, added wire in um, round; hold at FF, hold at SS, setup at SS in ps, extracted and predicted)"
foreach name $selected {
  if {![dict exists $bindings $name]} continue
  lassign [dict get $bindings $name] cells net ties added round
  puts $file [format "  %-56s %-34s %6.1f %d  %6.1f %6.1f  %6.1f %6.1f  %7.1f %7.1f" $name [join [lmap inst $cells { $inst getName }] ,] \
    $added $round [figure $extracted $name hold_ff] [predicted $name hold_ff] [figure $extracted $name hold_ss] \
    [predicted $name hold_ss] [figure $extracted $name setup] [predicted $name setup]]
}
puts $file "\nendpoints without a spare predicted below [format %.1f $eco2_hold_select] ps (endpoint, hold at FF and SS, extracted and predicted)"
dict for {name entry} $extracted {
  if {[dict exists $bindings $name] || [dict exists $unmet $name]} continue
  if {min([predicted $name hold_ff], [predicted $name hold_ss]) >= $eco2_hold_select} continue
  puts $file [format "  %-56s %6.1f %6.1f  %6.1f %6.1f" $name [figure $extracted $name hold_ff] [predicted $name hold_ff] \
    [figure $extracted $name hold_ss] [predicted $name hold_ss]]
}
puts $file "\nunmet (endpoint, hold at FF and SS extracted, reason)"
dict for {name why} $unmet {
  puts $file [format "  %-56s %6.1f %6.1f  %s" $name [figure $extracted $name hold_ff] [figure $extracted $name hold_ss] $why]
}
puts $file "\nnets with changed pins: [dict size $touched]"
foreach name [lsort [dict keys $touched]] { puts $file "  net $name" }
close $file

if {[lindex [dict get $worst setup] 1] < 0} {
  error [format "the hold spares miss setup at SS before routing: %.1f ps" [lindex [dict get $worst setup] 1]]
}

set file [open $flow_dir/eco2_hold${pass}_touched.tcl w]
puts $file [list set eco_touched [lsort [dict keys $touched]]]
puts $file [list set eco_new_cells [lsort [concat {*}[lmap binding [dict values $bindings] { lmap inst [lindex $binding 0] { $inst getName } }]]]]
puts $file [list set eco2_hold_bound [dict keys $bindings]]
puts $file [list set eco2_hold_unmet $unmet]
close $file

save_stage eco2_hold$pass
