source flow/common.tcl
source flow/corners.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_stage detail_route
define_scenes
set_propagated_clock [all_clocks]
foreach scene {slow fast} { read_spef -corner $scene $flow_dir/detail_route.spef }

# VIOLATIONS ON THE ROUTED DESIGN
set violations {}
dict for {clock figures} [clock_slacks max slow] {
  if {[lindex $figures 2]} { lappend violations "setup $clock: [lindex $figures 2] endpoints" }
}
port_hold_uncertainty 1
foreach scene {fast slow} {
  dict for {clock figures} [clock_slacks min $scene] {
    if {[lindex $figures 0] < $eco_hold_margin} {
      lappend violations [format "hold %s at %s: worst %.1f ps, margin %d ps" $clock $scene [lindex $figures 0] $eco_hold_margin]
    }
  }
}
port_hold_uncertainty 0
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
set count [regexp -all -line {\(VIOLATED\)} $limits]
if {$count} { lappend violations "slew and capacitance: $count pins" }

if {![llength $violations]} {
  puts "eco: nothing violates, the routed design stands"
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
repair_hold $eco_hold_margin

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

save_stage eco
