source flow/common.tcl
source flow/corners.tcl
source flow/report.tcl
source flow/hold_margin.tcl
set ::clock_tree_built 1
load_stage detail_route
define_scenes
set_propagated_clock [all_clocks]
# The routed design is judged on its extraction as sign-off extracts (detail_route_rcx.spef). A
# configuration kept as released (eco_parasitics router) reads the router's own extraction, which
# it was made on.
set routed_spef [expr {$eco_parasitics eq "router" ? "$flow_dir/detail_route.spef" : "$flow_dir/detail_route_rcx.spef"}]
if {![file exists $routed_spef]} { error "no parasitics '$routed_spef'" }
foreach scene {slow fast} { read_spef -corner $scene $routed_spef }
puts "eco: parasitics [file tail $routed_spef], hold margin [format %.1f $eco_hold_margin] ps, [expr {$eco_hold_first ? "hold repair ahead of the flavour recovery" : "flavour recovery first"}]"

# FLAVOUR RECOVERY
# Cells whose paths keep slack go back to slower flavours of the same footprint, so no wire moves.
# vclk keeps the slack it had on global routes less vt_recovery_window, so that the two stay
# within the correlation's bound, and never less than the routed stage's margin.
proc eco_recovery {} {
  uplevel #0 {
  # Leakage of the standard cells at SS, without the macros'
  proc leakage_mw {} {
    with_output_to_variable power { report_power -scene slow }
    set leakage 0.0
    set groups 0
    foreach {-> value} [regexp -all -inline -line {^(?:Sequential|Combinational|Clock)\s+\S+\s+\S+\s+(\S+)} $power] {
      set leakage [expr {$leakage + $value}]
      incr groups
    }
    if {$groups != 3} { error "no leakage by cell group in the power report" }
    return [expr {1000.0 * $leakage}]
  }
  set file [open $flow_dir/global_route_report.txt]
  if {![regexp -line {^vclk\s+(-?[0-9.]+)} [read $file] -> routed_slack]} { error "no vclk slack in the global route report" }
  close $file
  set recovery_margin [expr {max($setup_margin(drt), $routed_slack - $vt_recovery_window)}]
  set recovery_before [format "recovery before: %s; leakage at SS %.3f mW; vclk %.1f ps" \
    [flavour_shares] [leakage_mw] [lindex [dict get [clock_slacks max slow] vclk] 0]]
  puts $recovery_before

  # Logic cells go one flavour slower (SLVT to LVT, LVT to RVT), those of most slack first, in
  # batches that are taken back whole when the worst setup slack falls under the margin; a batch
  # taken back is tried again in quarters. Flops and the clock tree keep their flavours, since
  # they set the tree's balance and the hold of every register.
  array set slower {SL L L R}
  set tree_cells [concat $clock_buffers $clock_inverters $clock_gates]
  for {set round 1} {$round <= $vt_recovery_rounds} {incr round} {
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      if {[$inst isDoNotTouch] || [$inst isFixed] || $master in $tree_cells} continue
      if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} continue
      set cell [get_cells -quiet [$inst getName]]
      if {$cell eq "" || [get_property $cell is_sequential]} continue
      set slack 1e30
      foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set value [get_property $pin slack_max]
        if {$value ne "" && $value < $slack} { set slack $value }
      }
      if {$slack > $recovery_margin + $vt_recovery_guard && $slack < 1e29} {
        lappend candidates [list $slack [$inst getName] $stem$slower($flavour) $master]
      }
    }
    set candidates [lsort -real -decreasing -index 0 $candidates]
    set swapped 0
    set batch $vt_recovery_batch
    set next 0
    while {$next < [llength $candidates]} {
      set group [lrange $candidates $next [expr {$next + $batch - 1}]]
      foreach entry $group { replace_cell [lindex $entry 1] [lindex $entry 2] }
      if {[worst_slack -max -scene slow] >= $recovery_margin} {
        incr swapped [llength $group]
        incr next $batch
        set batch [expr {min($vt_recovery_batch, 2 * $batch)}]
        continue
      }
      foreach entry $group { replace_cell [lindex $entry 1] [lindex $entry 3] }
      if {$batch > $vt_recovery_least_batch} {
        set batch [expr {max($vt_recovery_least_batch, $batch / 4)}]
      } else {
        incr next $batch
      }
    }
    puts "recovery round $round: $swapped of [llength $candidates] cells one flavour slower"
  }
  set recovery_after [format "recovery after: %s; leakage at SS %.3f mW; vclk %.1f ps, kept above %.1f ps" \
    [flavour_shares] [leakage_mw] [lindex [dict get [clock_slacks max slow] vclk] 0] $recovery_margin]
  puts $recovery_after
  set file [open $flow_dir/recovery_report.txt w]
  puts $file "$recovery_before\n$recovery_after"
  close $file
  }
}
if {$vt_recovery && !$eco_hold_first} { eco_recovery }

# CLOCK SKEW
# Only flavours change, ahead of the hold repair, which then sees the trimmed clock.
if {$eco_hold_method eq "capture" && $eco_skew_target > 0} {
  set trim_lines [clock_skew_trim vclk $eco_skew_target]
  set file [open $flow_dir/eco_skew_report.txt w]
  puts $file [join $trim_lines "\n"]
  close $file
  puts "eco: [join [lsearch -all -inline $trim_lines round*] {; }]"
}

# VIOLATIONS ON THE ROUTED DESIGN
set violations {}
dict for {clock figures} [clock_slacks max slow] {
  if {[lindex $figures 2]} { lappend violations "setup $clock: [lindex $figures 2] endpoints" }
}
port_hold_uncertainty 1 [expr {$eco_hold_method eq "capture" ? $eco_hold_margin : 0}]
foreach scene {fast slow} {
  dict for {clock figures} [clock_slacks min $scene] {
    if {[lindex $figures 0] < $eco_hold_margin} {
      lappend violations [format "hold %s at %s: worst %.1f ps, margin %.1f ps" $clock $scene [lindex $figures 0] $eco_hold_margin]
    }
  }
}
port_hold_uncertainty 0
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
set count [regexp -all -line {\(VIOLATED\)} $limits]
if {$count} { lappend violations "slew and capacitance: $count pins" }

if {![llength $violations]} {
  puts "eco: nothing violates, the routed design stands"
  if {$vt_recovery && $eco_hold_first} { eco_recovery }
  save_stage eco
  exit
}
puts "eco: [join $violations {; }]"

# REPAIR
# Cells that are neither new nor changed stay where they are: they are locked through the
# legalization, and the nets of the others lose their wires and are routed again.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
if {$eco_hold_method eq "capture"} {
  set hold_lines [hold_margin_repair $eco_hold_margin $eco_short_setup]
  set file [open $flow_dir/eco_hold_report.txt w]
  puts $file [join $hold_lines "\n"]
  close $file
  puts "eco: [lsearch -inline $hold_lines {hold margin*}]"
} else {
  repair_hold $eco_hold_margin
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst isFixed]} continue
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} { $inst setPlacementStatus PLACED }
}

set touched {}
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
puts "eco: [llength $changed] cells new or changed, [dict size $touched] nets routed again"

set layers [split $signal_layers -]
detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
  -output_drc $flow_dir/eco_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement

# The flavour recovery sees the final hold cells, and swaps flavours alone, so no wire moves.
if {$vt_recovery && $eco_hold_first} { eco_recovery }

save_stage eco
