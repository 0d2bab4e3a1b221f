source $::env(SETUP_DIR)/libs.tcl
source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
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
# Two rows flush with the south and north core edges from the west edge. Pairs face each other
# across a pin channel of 14 um and stand back to back. The history macro ends the north row,
# pins east. The left macro of a pair is mirrored (MY), so its pins face the channel. Macros stand
# on the site grid, so the channel is 14 um within half a site, and two backs stand apart by at
# least the 72 nm wide-metal spacing of M4 and by less than one site more.
set site_width 0.054
set back_gap 0.072
proc back_gap_fails {gap} {
  expr {$gap < $::back_gap - 0.001 || $gap > $::back_gap + $::site_width + 0.001}
}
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
if {$mouths < 4} { fail "$mouths soft blockages, expected one at each of the 4 channel mouths" }

# PINS
# West: DMA, register port, scan, vclk and cfg_clk with their resets. East: scaler. South: the
# pass-through input and fclk, north: its output, each within the span of its macro row.
set south_span [list [[lindex $row(previous) 0] getBBox] [[lindex $row(previous) end] getBBox]]
set north_ends [concat $row(current) $row(history)]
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
  if {$side eq "south"} {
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
