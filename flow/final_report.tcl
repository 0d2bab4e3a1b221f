source flow/common.tcl
source flow/corners.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_stage final
define_scenes
set_propagated_clock [all_clocks]

# EXTRACTED TIMING
# final_rcx.spef is extracted from the final DEF as sign-off extracts (scripts/extract.tcl). The
# kit has one set of extraction rules, so both corners read the same parasitics.
set spef $flow_dir/final_rcx.spef
if {![file exists $spef]} { error "no parasitics '$spef'" }
foreach scene {slow fast} { read_spef -corner $scene $spef }

# The router's markers of the last route, the ECO's where it routed
set drc_file $flow_dir/detail_route_drc.rpt
if {[file exists $flow_dir/eco_drc.rpt] && [file mtime $flow_dir/eco_drc.rpt] > [file mtime $drc_file]} {
  set drc_file $flow_dir/eco_drc.rpt
}
set file [open $drc_file]
set markers [regexp -all -line {^violation type} [read $file]]
close $file

# LINE-STORE READ
# The read of the F(n) and F(n-2) stores reaches the window registers in one cycle. It is its own
# path group, reported at the slow corner on extracted wires with the macro's 10% derate.
set store_macros {}
foreach store {current previous} {
  foreach inst [macros_of_store $store] { lappend store_macros [get_cells [$inst getName]] }
}
group_path -name line_store_read -from $store_macros -to [get_cells -filter "is_sequential" u_window.*]
set line_store_paths [find_timing_paths -scenes slow -path_delay max -from $store_macros \
                        -to [get_cells -filter "is_sequential" u_window.*] -group_path_count 1]
if {![llength $line_store_paths]} { error "no line-store read path from the stores to the window" }
set line_store_slack [get_property [lindex $line_store_paths 0] slack]

# HOLD CELLS
# Their split by class is the hold census's.
set hold_cells [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] hold*]]
set hold_census "hold cells: $hold_cells"

# The margin's delay cells (flow/hold_margin.tcl) with the hold and setup slack of the pins that
# each drives, on the extracted layout; those under eco_short_setup of setup are marked
set file [open $flow_dir/final_hold_cells.txt w]
puts $file "margin cells: endpoint, hold at FF and SS, setup at SS, ps; * under $eco_short_setup ps of setup"
set margin_cells 0
port_hold_uncertainty 1 $eco_hold_margin
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [[ord::get_db_block] getInsts]] {
  if {![string match hold_margin* [$inst getName]]} continue
  incr margin_cells
  set net [[$inst findITerm Y] getNet]
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set hold_ff [get_property [lindex [find_timing_paths -path_delay min -scenes fast -to $pin] 0] slack]
    set hold_ss [get_property [lindex [find_timing_paths -path_delay min -scenes slow -to $pin] 0] slack]
    set setup [get_property [lindex [find_timing_paths -path_delay max -scenes slow -to $pin] 0] slack]
    puts $file [format "%-22s %-20s %-64s %7.1f %7.1f %7.1f%s" [$inst getName] [[$inst getMaster] getName] [get_full_name $pin] \
      $hold_ff $hold_ss $setup [expr {$setup < $eco_short_setup ? " *" : ""}]]
  }
}
port_hold_uncertainty 0
puts $file "margin cells: $margin_cells"
close $file
append hold_census ", of them $margin_cells for the margin (final_hold_cells.txt)"

write_stage_report final $setup_margin(drt) [format "router markers: %d\n\nline-store read at the slow corner: slack %.1f ps\n%s\n\nclock arrivals\n%s" \
  $markers $line_store_slack $hold_census [clock_spread_report]]

set report_file $flow_dir/final_timing.txt
file delete $report_file
report_checks -scenes slow -path_delay max -from $store_macros -to [get_cells -filter "is_sequential" u_window.*] \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_file
foreach scene {slow fast} {
  foreach side {max min} {
    report_checks -scenes $scene -path_delay $side -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $report_file
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
