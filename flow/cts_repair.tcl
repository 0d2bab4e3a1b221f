source flow/common.tcl
source flow/corners.tcl
source flow/report.tcl

# The constraints are read again with the tree in place, so that the port budgets count from the
# registers' mean clock arrival.
set ::clock_tree_built 1
load_stage scan_order
define_scenes
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_stage_report cts $setup_margin(cts) "clock arrivals\n[clock_spread_report]"
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 \
  > $flow_dir/cts_paths.txt

# DESIGN RULES
repair_design
repair_clock_nets

# SETUP AND HOLD
repair_setup $setup_margin(cts)

repair_hold $hold_margin

detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# SCAN ENABLE
# scan_en reaches every scan flop and clock gate, so it must arrive through a buffer tree.
set block [ord::get_db_block]
set queue [list [$block findNet scan_en]]
set enables 0
set buffers 0
set widest 0
while {[llength $queue]} {
  set queue [lassign $queue net]
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    incr loads
    set inst [$term getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      incr enables
      continue
    }
    incr buffers
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
  set widest [expr {max($widest, $loads)}]
}
set scan_enable_line "scan_en: $enables loads through $buffers buffers, at most $widest loads a net"
puts $scan_enable_line
if {$widest > $scan_enable_fanout} { error "scan_en has a net of $widest loads, over $scan_enable_fanout" }

save_stage cts_repair
write_stage_report cts_repair $setup_margin(cts) "$scan_enable_line\n\nclock arrivals\n[clock_spread_report]"
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 \
  > $flow_dir/cts_repair_paths.txt
