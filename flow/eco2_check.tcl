source flow/common.tcl
source flow/corners.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_stage detail_route
define_scenes
set_propagated_clock [all_clocks]
foreach scene {slow fast} { read_spef -corner $scene $flow_dir/detail_route.spef }

# VIOLATIONS ON THE ROUTED DESIGN
# A metal-only ECO adds no repair cell, so a violation sends the change back to its binding.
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
if {[llength $violations]} { error "eco: [join $violations {; }]" }
puts "eco: nothing violates, the routed design stands"
save_stage eco
