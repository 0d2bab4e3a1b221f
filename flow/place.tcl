source flow/common.tcl
source flow/report.tcl
load_stage scan_stitch

# PORT BUFFERS AND REPAIR
buffer_ports

# Where the settings ask for it, an output's buffer stands beside the register that drives it
# rather than at a pin over a macro, and the legalizer then finds it a site.
foreach pattern $output_buffers_at_register {
  foreach term [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$term getName]]} continue
    set buffer ""
    foreach iterm [[$term getNet] getITerms] { if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] } }
    set register ""
    if {$buffer ne ""} {
      foreach iterm [[[$buffer findITerm A] getNet] getITerms] { if {[$iterm isOutputSignal]} { set register [$iterm getInst] } }
    }
    if {$register eq ""} { error "no buffer and register behind output [$term getName]" }
    set box [$register getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }
}
estimate_parasitics -placement
repair_design
if {$place_setup_repair} { repair_setup $setup_margin(place) }
global_connect
detailed_placement
check_placement
estimate_parasitics -placement

save_stage place

# REPORTS
set report [open $flow_dir/place_report.txt w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
  set cell_area [expr {$cell_area + $area}]
  incr cells
}
puts $report [format "core %.2f x %.2f um, die %.2f x %.2f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $report [format "instances %d cells and %d macros, cell area %.1f um2, macro area %.1f um2" \
  $cells [expr {[llength [$block getInsts]] - $cells}] $cell_area $macro_area]
puts $report [format "utilization %.1f%% of the core" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report "threshold voltages: [flavour_shares]"

# Worst and total negative setup slack by capture clock, against this stage's margin
puts $report "\nsetup at the slow corner, placement estimates, margin $setup_margin(place) ps"
puts $report [format "%-8s %10s %12s %10s %14s" clock wns_ps tns_ps endpoints below_margin]
foreach clock {vclk fclk cfg_clk} {
  set worst 1e30
  set total 0.0
  set count 0
  set short 0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    if {[get_name [get_property $path endpoint_clock]] ne $clock} continue
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} { set total [expr {$total + $slack}] }
    if {$slack < $setup_margin(place)} { incr short }
    incr count
  }
  puts $report [format "%-8s %10.1f %12.1f %10d %14d" $clock $worst $total $count $short]
}
close $report

set report_file $flow_dir/place_timing.txt
file delete $report_file
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_file

# The one-cycle read: from the line-store macros through the read select into the window head
foreach store {current previous} {
  report_checks -path_delay max -from [lmap inst [macros_of_store $store] { $inst getName }] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report_file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

# The worst 20 endpoints of each path group
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 > $flow_dir/place_paths.txt
set file [open $flow_dir/place_report.txt]
puts [read $file]
close $file
