source flow/common.tcl
source flow/corners.tcl
source flow/report.tcl
source eco/eco2/settings.tcl
set ::clock_tree_built 1

# ECO2_CHECK names the step: the gates' route, or the hold spares' last route (ECO2_HOLD_PASS)
# at the margin.
switch -- $::env(ECO2_CHECK) {
  gates { lassign [list detail_route eco2_gates $eco2_gates_hold_margin] stage result margin }
  hold  { lassign [list eco2_hold$::env(ECO2_HOLD_PASS)_route eco $eco2_hold_margin] stage result margin }
  default { error "unknown ECO 2 check '$::env(ECO2_CHECK)'" }
}
load_stage $stage
define_scenes
set_propagated_clock [all_clocks]
set spef $flow_dir/${stage}_rcx.spef
if {![file exists $spef]} { error "no parasitics '$spef'" }
foreach scene {slow fast} { read_spef -corner $scene $spef }
puts "eco2 check: $stage on [file tail $spef], hold margin [format %.1f $margin] ps"

# UPDATE ENDPOINTS
# The changed register inputs on the routed change's extracted wires, for the record beside the
# binding report's figures before routing
if {$::env(ECO2_CHECK) eq "gates"} {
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
}

# HOLD SPARES
# The endpoints that took a spare in any pass, and those that the binding listed as out of reach,
# with their figures on the routed layout. The cells and nets of every pass are listed together
# for the picture.
set unmet {}
if {$::env(ECO2_CHECK) eq "hold"} {
  set bound {}
  set touched {}
  set cells {}
  for {set pass 1} {$pass <= $::env(ECO2_HOLD_PASS)} {incr pass} {
    source $flow_dir/eco2_hold${pass}_touched.tcl
    lappend bound {*}$eco2_hold_bound
    set unmet [dict merge $unmet $eco2_hold_unmet]
    lappend touched {*}$eco_touched
    lappend cells {*}$eco_new_cells
  }
  set file [open $flow_dir/eco2_hold_touched.tcl w]
  puts $file [list set eco_touched [lsort -unique $touched]]
  puts $file [list set eco_new_cells [lsort $cells]]
  close $file
  set file [open $flow_dir/eco2_hold_check.txt w]
  puts $file [format "hold spares after routing, extracted, ps: hold at FF and SS, setup at SS; the port registers carry %.1f ps more" \
    [expr {max(0, $port_hold_margin - $margin)}]]
  port_hold_uncertainty 1 $margin
  foreach {title names} [list bound $bound unmet [dict keys $unmet]] {
    puts $file "$title: [llength $names]"
    foreach name $names {
      set pin [get_pins $name]
      set figures {}
      foreach {side scene} {min fast min slow max slow} {
        lappend figures [get_property [lindex [find_timing_paths -path_delay $side -scenes $scene -to $pin] 0] slack]
      }
      puts $file [format "  %-56s %7.1f %7.1f %7.1f%s" $name {*}$figures \
        [expr {[dict exists $unmet $name] ? "  [dict get $unmet $name]" : ""}]]
    }
  }
  port_hold_uncertainty 0
  close $file
}

# VIOLATIONS ON THE ROUTED DESIGN
# A metal-only ECO adds no repair cell, so a violation sends the change back to its binding. An
# endpoint that the hold binding listed as out of reach is reported, and stands. The port registers
# keep 8 ps in all.
set violations {}
dict for {clock figures} [clock_slacks max slow] {
  if {[lindex $figures 2]} { lappend violations "setup $clock: [lindex $figures 2] endpoints" }
}
port_hold_uncertainty 1 $margin
foreach scene {fast slow} {
  set short {}
  set listed 0
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
                  -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$slack >= $margin} break
    set name [get_full_name [get_property $path endpoint]]
    if {[dict exists $unmet $name]} { incr listed; continue }
    lappend short [format "%s %.1f ps" $name $slack]
  }
  if {[llength $short]} {
    lappend violations [format "hold at %s: %d endpoints below %.1f ps, worst %s" $scene [llength $short] $margin [lindex $short 0]]
  }
  if {$listed} { puts [format "eco2 check: %d endpoints below %.1f ps at %s are listed out of reach" $listed $margin $scene] }
}
port_hold_uncertainty 0
foreach scene {fast slow} {
  puts [format "eco2 check: worst hold at %s without the port registers' margin %.2f ps" $scene \
    [get_property [lindex [find_timing_paths -path_delay min -scenes $scene -sort_by_slack] 0] slack]]
}
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
set count [regexp -all -line {\(VIOLATED\)} $limits]
if {$count} { lappend violations "slew and capacitance: $count pins" }
if {[llength $violations]} { error "eco: [join $violations {; }]" }
puts "eco: nothing violates, the routed design stands"
save_stage $result

# The gates' netlist, against which the hold margin's is proven equal
if {$::env(ECO2_CHECK) eq "gates"} { write_verilog -remove_cells [concat $fill_cells TAPCELL*] $flow_dir/eco2_gates.v }
