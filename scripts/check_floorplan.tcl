source $::env(SETUP_DIR)/libs.tcl
source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lef { read_lef $lef }
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0
proc fail {text} {
  incr ::failures
  puts "FAIL: $text"
}
proc um {value} { expr {$value / double($::dbu)} }
proc near {a b tolerance} { expr {abs($a - $b) <= $tolerance} }

# Whether a routing obstruction on the layer covers the macro but for its pin edge clearance
proc obstruction_covers {inst layer} {
  set box [$inst getBBox]
  set clearance [expr {round($::pin_edge_clearance * $::dbu)}]
  foreach obstruction [$::block getObstructions] {
    set area [$obstruction getBBox]
    if {[$area getTechLayer] eq "NULL" || [[$area getTechLayer] getName] ne $layer} continue
    if {[$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax] && [$area xMin] <= [$box xMin] + $clearance &&
        [$area xMax] >= [$box xMax] - $clearance} { return 1 }
  }
  return 0
}
set obstructed {}

# UTILIZATION
# Cells and macros of the synthesized netlist, which the floorplan DEF holds, must fill 53% of the
# core. The core is snapped to 2.16 um in height and to a site in width, which moves that by less
# than 0.3 points, so 0.5 points are allowed.
set target 53.0
set tolerance 0.5
set area 0.0
set file [open $::env(FLOORPLAN_DEF)]
set in_components 0
while {[gets $file line] >= 0} {
  if {[regexp {^COMPONENTS} $line]} { set in_components 1; continue }
  if {[regexp {^END COMPONENTS} $line]} break
  if {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { fail "floorplan DEF names an unknown cell $name"; continue }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
close $file
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * $area / $core_area}]
if {$utilization_ceiling eq ""} {
  puts [format "utilization at the floorplan %.2f%%, target %.1f%% +- %.1f" $utilization $target $tolerance]
  if {!([near $utilization $target $tolerance])} { fail [format "utilization %.2f%% is off %.1f%%" $utilization $target] }
} else {
  # A grade in the block's slot: the core is the slot's, and the cells stay under the ceiling at
  # the floorplan and once placed, spares, tree and repairs included.
  if {!([near [um [$core dx]] $core_width 0.001] && [near [um [$core dy]] $core_height 0.001])} {
    fail [format "core %.3f x %.3f um is not the slot's %.3f x %.3f um" [um [$core dx]] [um [$core dy]] $core_width $core_height]
  }
  set placed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set placed [expr {100 * $placed_area / $core_area}]
  puts [format "utilization at the floorplan %.2f%%, placed %.2f%%, ceiling %.1f%% in the fixed slot" $utilization $placed $utilization_ceiling]
  if {$utilization > $utilization_ceiling || $placed > $utilization_ceiling} {
    fail [format "utilization %.2f%% at the floorplan or %.2f%% placed is over %.1f%%" $utilization $placed $utilization_ceiling]
  }
}
set aspect [expr {[um [$core dx]] / [um [$core dy]]}]
if {!([near $aspect 1.3 0.026])} { fail [format "core aspect %.3f is off 1.3 by more than 2%%" $aspect] }

# MACROS
# The block: two rows flush with the south and north core edges from the west edge. Pairs face
# each other across a pin channel of 14 um and stand back to back. The history macro ends the
# north row, pins east. The left macro of a pair is mirrored (MY), so its pins face the channel.
# Macros stand on the site grid, so the channel is 14 um within half a site, and two backs stand
# apart by at least the 72 nm wide-metal spacing of M4 and by less than one site more.
set site_width 0.054
set back_gap 0.072
proc back_gap_fails {gap} {
  expr {$gap < $::back_gap - 0.001 || $gap > $::back_gap + $::site_width + 0.001}
}
if {[info exists west_clear_height]} {
  # The derivative: one row flush with the north edge from the west, the history macro first with
  # its pins east, then the F(n) and F(n-2) pairs back to back. The west edge is kept free of
  # macros from the die's foot to west_clear_height over the core's foot.
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set macros [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $macros]
  foreach {store pattern count} {previous *prev* 2 current *cur* 2 history *hist* 1} {
    set row($store) {}
    foreach inst $macros {
      if {[string match $pattern [$inst getName]]} { lappend row($store) $inst }
    }
    if {[llength $row($store)] != $count} { fail "$store store has [llength $row($store)] macros, expected $count" }
  }
  if {[llength $macros] != 5} { fail "[llength $macros] macros, expected 5 in the north row" }

  # Each macro of the row from the west, with what lies west of it
  set expected_row {
    history  *hist* fakeram_256x64  MY edge
    current  *cur*  fakeram_256x128 MY channel
    current  *cur*  fakeram_256x128 R0 channel
    previous *prev* fakeram_256x128 MY back
    previous *prev* fakeram_256x128 R0 channel
  }
  set channels {}
  set position 0
  foreach {store pattern master orientation before} $expected_row {
    set inst [lindex $macros $position]
    if {$inst eq ""} break
    set box [$inst getBBox]
    set name [$inst getName]
    if {![string match $pattern $name]} {
      if {$position == 0} {
        fail "history macro does not start the north row, $name does"
      } else {
        fail "$name stands at position [expr {$position + 1}] of the north row, expected a macro of the $store store"
      }
    }
    if {[[$inst getMaster] getName] ne $master} { fail "$name is a [[$inst getMaster] getName], expected $master" }
    if {[$inst getOrient] ne $orientation} { fail "$name is [$inst getOrient], expected $orientation" }
    if {[$box yMax] != [$core yMax]} { fail "$name is not flush with the north core edge" }
    if {[$box xMin] % round($site_width * $dbu)} { fail "$name is off the site grid" }
    if {$before eq "edge"} {
      if {!([near [um [$box xMin]] [um [$core xMin]] 0.06])} { fail "$name does not start the row at the west edge" }
    } else {
      set neighbour [lindex $macros [expr {$position - 1}]]
      set gap [um [expr {[$box xMin] - [[$neighbour getBBox] xMax]}]]
      if {$before eq "channel"} {
        lappend channels [list $neighbour $inst]
        if {!([near $gap 14.0 [expr {$site_width / 2 + 0.001}]])} { fail [format "channel before %s is %.3f um, expected 14" $name $gap] }
      } elseif {[back_gap_fails $gap]} {
        fail [format "%s stands %.3f um off its neighbour's back" $name $gap]
      }
    }
    incr position
  }
  set north_ends $macros
  set row_length 0.0
  if {[llength $macros]} { set row_length [um [expr {[[[lindex $macros end] getBBox] xMax] - [$core xMin]}]] }
  puts [format "north row of %d macros over %.3f um of the %.3f um edge, %d channels" [llength $macros] $row_length [um [$core dx]] [llength $channels]]

  # A macro within a halo of the west core edge stands on that edge.
  set span_foot [$die yMin]
  set span_top [expr {[$core yMin] + round($west_clear_height * $dbu)}]
  set halo [expr {round($macro_halo * $dbu)}]
  set clear_to [$core yMax]
  set west_macros {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] - $halo > [$core xMin]} continue
    lappend west_macros $inst
    set low [expr {max([$box yMin], $span_foot)}]
    set high [expr {min([$box yMax], $span_top)}]
    if {$high > $low} {
      fail [format "%s reaches into the west edge's clear span from %.3f to %.3f um over the core's foot" \
        [$inst getName] [um [expr {$low - [$core yMin]}]] [um [expr {$high - [$core yMin]}]]]
    }
    set clear_to [expr {min($clear_to, $low)}]
  }
  puts [format "west edge free of macros to %.3f um over the core's foot, clear span %.3f um" \
    [um [expr {$clear_to - [$core yMin]}]] $west_clear_height]
} else {
  set stores {previous *prev* 4 current *cur* 4 history *hist* 1}
  foreach {store pattern count} $stores {
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != $count} { fail "$store store has [llength $found] macros, expected $count" }
    set row($store) [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $found]
  }
  foreach {store edge} {previous south current north} {
    set previous_edge ""
    foreach inst $row($store) position {0 1 2 3} {
      if {$inst eq ""} continue
      set box [$inst getBBox]
      set name [$inst getName]
      set expected [expr {$position % 2 ? "R0" : "MY"}]
      if {[$inst getOrient] ne $expected} { fail "$name is [$inst getOrient], expected $expected" }
      if {$edge eq "south" && [$box yMin] != [$core yMin]} { fail "$name is not flush with the south core edge" }
      if {$edge eq "north" && [$box yMax] != [$core yMax]} { fail "$name is not flush with the north core edge" }
      if {$position == 0 && !([near [um [$box xMin]] [um [$core xMin]] 0.06])} { fail "$name does not start the row at the west edge" }
      if {$previous_edge ne ""} {
        set gap [um [expr {[$box xMin] - $previous_edge}]]
        if {$position % 2 && !([near $gap 14.0 [expr {$site_width / 2 + 0.001}]])} { fail [format "channel before %s is %.3f um, expected 14" $name $gap] }
        if {!($position % 2) && [back_gap_fails $gap]} { fail [format "%s stands %.3f um off its neighbour's back" $name $gap] }
      }
      set previous_edge [$box xMax]
    }
  }
  set history [lindex $row(history) 0]
  if {$history ne ""} {
    set box [$history getBBox]
    if {[$history getOrient] ne "MY"} { fail "history macro is [$history getOrient], expected MY with pins east" }
    if {[$box yMax] != [$core yMax]} { fail "history macro is not flush with the north core edge" }
    if {[llength $row(current)] && [back_gap_fails [um [expr {[$box xMin] - [[[lindex $row(current) end] getBBox] xMax]}]]]} {
      fail "history macro does not close the north row"
    }
  }
  set north_ends [concat $row(current) $row(history)]
}

# HALOS AND KEEP-OUTS
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach placement_row [$block getRows] {
    set area [$placement_row getBBox]
    if {[$area xMin] < [$box xMax] + $halo && [$area xMax] > [$box xMin] - $halo &&
        [$area yMin] < [$box yMax] + $halo && [$area yMax] > [$box yMin] - $halo} {
      fail "row [$placement_row getName] lies inside the halo of [$inst getName]"
      break
    }
  }
}
set mouths 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr mouths }
}
if {![info exists west_clear_height]} {
  if {$mouths < 4} { fail "$mouths soft blockages, expected one at each of the 4 channel mouths" }
} else {
  # Across the whole channel, from the foot of the shorter macro beside it
  if {$mouths != 3} { fail "$mouths soft blockages, expected one at each of the 3 channel mouths" }
  foreach channel $channels {
    lassign $channel left right
    set foot [expr {max([[$left getBBox] yMin], [[$right getBBox] yMin])}]
    set found 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$blockage isSoft] && [$area xMin] <= [[$left getBBox] xMax] && [$area xMax] >= [[$right getBBox] xMin] &&
          [$area yMin] == $foot} { set found 1 }
    }
    if {!$found} { fail "no soft blockage at the mouth of the channel before [$right getName]" }
  }
}

# PINS
# West: DMA, register port, scan, vclk and cfg_clk with their resets. East: scaler. South: the
# pass-through input and fclk, north: its output, each within the span of its macro row. The
# derivative has no south row. Its west pins above the clear span lie beside a macro, which must
# be obstructed on the routing layers over it, so that they are reached along the die edge
# (DR-35).
set west_terms {}
set west_beside 0
set sides {
  west  {dma_* reg_* scan_* vclk vclk_rst_n cfg_clk cfg_rst_n}
  east  {scl_*}
  south {pt_in_* fclk}
  north {pt_out_*}
}
set misplaced 0
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set expected ""
  foreach {side patterns} $sides {
    foreach pattern $patterns { if {[string match $pattern $name]} { set expected $side } }
  }
  set box [$term getBBox]
  set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                  [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
  set layer [[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer]
  if {[$layer getRoutingLevel] > 7} { fail "pin $name is on [$layer getName], above M7" }
  if {$side ne $expected} {
    if {[incr misplaced] <= 10} { fail "pin $name is on the $side edge, expected $expected" }
    continue
  }
  if {$side eq "west"} { lappend west_terms $term }
  if {$side eq "west" && [info exists west_clear_height] && [$box yMax] > $span_top} {
    # A macro flush with the core's top edge also stands beside the pins in the die's margin above it.
    set beside ""
    foreach inst $west_macros {
      set top [expr {[[$inst getBBox] yMax] == [$core yMax] ? [$die yMax] : [[$inst getBBox] yMax]}]
      if {[[$inst getBBox] yMin] < [$box yMax] && $top > [$box yMin]} { set beside $inst }
    }
    if {$beside eq ""} {
      fail [format "pin %s at y %.3f um lies above the clear span beside no macro" $name [um [$box yMin]]]
    } else {
      incr west_beside
      foreach layer $obstructed_over_history {
        if {![dict exists $obstructed [$beside getName] $layer]} {
          dict set obstructed [$beside getName] $layer [obstruction_covers $beside $layer]
        }
        if {![dict get $obstructed [$beside getName] $layer]} {
          fail "pin $name lies beside [$beside getName], which has no routing obstruction on $layer"
        }
      }
    }
  }
  if {$side eq "south" && ![info exists west_clear_height]} {
    set west [[lindex $row(previous) 0] getBBox]
    set east [[lindex $row(previous) end] getBBox]
    if {[$box xMin] < [$west xMin] || [$box xMax] > [$east xMax]} { fail "pin $name lies outside the south macro row" }
  }
  if {$side eq "north"} {
    set west [[lindex $north_ends 0] getBBox]
    set east [[lindex $north_ends end] getBBox]
    if {[$box xMin] < [$west xMin] || [$box xMax] > [$east xMax]} { fail "pin $name lies outside the north macro row" }
  }
}
if {$misplaced > 10} { fail "[expr {$misplaced - 10}] more pins on the wrong edge" }
if {[info exists west_clear_height]} {
  puts [format "west pins: %d of %d within the clear span, %d beside an obstructed macro" \
    [expr {[llength $west_terms] - $west_beside}] [llength $west_terms] $west_beside]
}

# WEST PIN ROUTES
# A west pin must not be reached over a macro, so no wire of its net may cross one, on any layer.
# A placed design has no wires yet, and then only the nets are counted.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set west_nets [lsort -unique [lmap term $west_terms { $term getNet }]]
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set routed 0
set crossing 0
foreach net $west_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  $shapes begin $wire
  set over ""
  while {$over eq "" && [$shapes next $shape]} {
    foreach inst $macros {
      set box [$inst getBBox]
      if {[$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin] && [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
        set over "[$inst getName] on [expr {[$shape isVia] ? "a via" : [[$shape getTechLayer] getName]}]"
        break
      }
    }
  }
  if {$over ne "" && [incr crossing] <= 10} { fail "net [$net getName] of a west pin runs over $over" }
}
if {$crossing > 10} { fail "[expr {$crossing - 10}] more west pin nets run over macros" }
puts "west pin routes: $routed of [llength $west_nets] nets routed, $crossing over a macro"

# SCAN CHAINS
# Sixteen chains, 0 to 13 on vclk, 14 on fclk, 15 on cfg_clk, each from scan_in[i] through SI and
# QN to scan_out[i]. Chains of one clock differ in length by at most 2%, and none ends on the first
# stage of a synchronizer.
proc driver_of {net} {
  if {$net eq "NULL"} { return "" }
  foreach term [$net getITerms] { if {[$term isOutputSignal]} { return $term } }
  return ""
}
proc domain_of {inst} {
  set pin [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} { return "" }
    foreach term [$net getBTerms] { return [$term getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set pin [$cell findITerm CLK]
    if {$pin eq "NULL"} { set pin [$cell findITerm A] }
    if {$pin eq "NULL"} { return "" }
  }
  return ""
}
proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] { return [expr {[$term getName] in {vclk_rst_n cfg_rst_n}}] }
    set driver [driver_of $net]
    if {$driver eq ""} { return 0 }
    set cell [$driver getInst]
    if {[string match SDF* [[$cell getMaster] getName]]} { return [expr {[domain_of $cell] ne $domain}] }
    set input [$cell findITerm A]
    if {$input eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return 0
}

# Nets that a net reaches through buffers of the port, the repair or the tree stage, itself first
proc buffered {net} {
  set found [list $net]
  set queue [list $net]
  for {set depth 0} {$depth < 8 && [llength $queue]} {incr depth} {
    set next {}
    foreach net $queue {
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { lappend next [[$inst findITerm Y] getNet] }
      }
    }
    lappend found {*}$next
    set queue $next
  }
  return $found
}

# The flop after the net on a chain, where its SI hangs on the net or behind buffers
proc scan_next {net} {
  foreach net [buffered $net] {
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getName] eq "SI"} { return [$term getInst] }
    }
  }
  return ""
}
proc reaches {net port} { expr {[$port getNet] in [buffered $net]} }

# Once the tree is built, a flop's clock net is its leaf's. Each leaf's flops then stand in one run
# of a chain, so that a scan-in is fed by a flop of its own leaf wherever one is left. A leaf may
# only be cut where a chain ends.
set tree 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} { set tree 1 }
  break
}

set scan_flops 0
foreach inst [$block getInsts] { if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops } }
set chained 0
for {set chain 0} {$chain < 16} {incr chain} {
  set plan [expr {$chain < 14 ? "vclk" : $chain == 14 ? "fclk" : "cfg_clk"}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || $out eq "NULL"} { fail "chain $chain has no scan ports"; continue }
  set net [$port getNet]
  set length 0
  set last ""
  set runs {}
  while {$length < 100000 && ![reaches $net $out]} {
    set next [scan_next $net]
    if {$next eq ""} break
    set domain [domain_of $next]
    if {$domain ne $plan} { fail "chain $chain ($plan) holds [$next getName] of '$domain'"; break }
    set leaf [[[$next findITerm CLK] getNet] getName]
    if {$leaf ne [lindex $runs end]} { lappend runs $leaf }
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  if {![reaches $net $out]} { fail "chain $chain does not reach scan_out\[$chain\]"; continue }
  if {$last ne "" && [first_stage $last $plan]} { fail "chain $chain ends on the synchronizer stage [$last getName]" }
  if {$tree} {
    set seen {}
    foreach leaf $runs {
      if {[dict exists $seen $leaf]} { fail "chain $chain enters leaf $leaf twice"; break }
      dict set seen $leaf 1
    }
    dict lappend leaf_runs $plan {*}$runs
  }
  dict lappend lengths $plan $length
  incr chained $length
  puts [format "chain %2d %-7s %5d flops" $chain $plan $length]
}
if {$tree && [info exists leaf_runs]} {
  dict for {clock runs} $leaf_runs {
    set leaves [llength [lsort -unique $runs]]
    set chains [llength [dict get $lengths $clock]]
    puts [format "%-7s %5d leaf runs over %d leaves and %d chains" $clock [llength $runs] $leaves $chains]
    if {[llength $runs] > $leaves + $chains - 1} { fail "$clock chains cut their leaves into [llength $runs] runs, over $leaves leaves and $chains chains" }
  }
}
if {$chained != $scan_flops} { fail "$chained flops in chains, $scan_flops scan flops in the design" }
if {[info exists lengths]} {
  dict for {clock values} $lengths {
    set longest [tcl::mathfunc::max {*}$values]
    set shortest [tcl::mathfunc::min {*}$values]
    if {$longest - $shortest > max(1, 0.02 * $longest)} { fail "$clock chains run from $shortest to $longest flops" }
  }
}

# ROUTING LAYERS
# Signals on M1 to M7, M8 and M9 for power alone.
proc levels {range} {
  lassign [split $range -] low high
  return [list [[[[ord::get_db] getTech] findLayer $low] getRoutingLevel] [[[[ord::get_db] getTech] findLayer $high] getRoutingLevel]]
}
foreach {name range} [list signal $signal_layers clock $clock_layers] {
  lassign [levels $range] low high
  if {$low < 1 || $high > 7} { fail "$name layers $range reach beyond M1 to M7" }
}
if {[lsort $power_only_layers] ne {M8 M9}} { fail "power-only layers are $power_only_layers, expected M8 M9" }
foreach net [$block getNets] {
  set power [expr {[$net getSigType] in {POWER GROUND}}]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && !$power && [$layer getRoutingLevel] > 7} { fail "special wire of [$net getName] on [$layer getName]" }
    }
  }
}

puts "check_floorplan: $failures failures"
exit [expr {$failures > 0}]
