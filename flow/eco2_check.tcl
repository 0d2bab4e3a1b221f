source flow/common.tcl
source flow/corners.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_stage detail_route
define_scenes
set_propagated_clock [all_clocks]
foreach scene {slow fast} { read_spef -corner $scene $flow_dir/detail_route.spef }

# UPDATE ENDPOINTS
# The changed register inputs on the routed change's extracted wires, for the record beside the
# binding report's figures before routing
set stream [open $flow_dir/cones.txt]
if {![regexp {changed points \(instance or port, pin\):\n((?:  \S+ \S+\n)+)} [read $stream] -> lines]} {
  error "no changed points in the cones report"
}
close $stream
set file [open $flow_dir/eco2_endpoints.txt w]
puts $file "endpoint slack after routing, extracted, ps: setup at SS, hold at FF"
set worst 1e30
foreach {name pin} $lines {
  set term [get_pins "$name/$pin"]
  set setup [get_property $term slack_max]
  set worst [expr {min($worst, $setup)}]
  puts $file [format "  %-50s %7.1f %7.1f" "$name/$pin" $setup [get_property $term slack_min]]
}
puts $file [format "worst setup slack of the %d endpoints: %.1f ps" [expr {[llength $lines] / 2}] $worst]
close $file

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
      lappend violations [format "hold %s at %s: worst %.1f ps, margin %.1f ps" $clock $scene [lindex $figures 0] $eco_hold_margin]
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
