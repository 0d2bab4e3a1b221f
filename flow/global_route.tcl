source flow/common.tcl
source flow/corners.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_stage cts_repair
define_scenes
set_propagated_clock [all_clocks]

# LAYER ADJUSTMENTS
# Set here rather than before placement, since the placer would read them as congestion.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
global_route -congestion_report_file $flow_dir/global_route_congestion.rpt -verbose

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
write_stage_report global_route_before $setup_margin(grt)

global_route -start_incremental
repair_design
repair_setup $setup_margin(grt)
repair_hold $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/global_route_congestion.rpt
global_connect
check_placement
estimate_parasitics -global_routing

write_stage_report global_route $setup_margin(grt) "clock arrivals\n[clock_spread_report]"

# ROUTE OR STOP
# Global routing stops on overflow by itself. Detailed routing and the ECO close a few picoseconds
# at most, so a design that misses setup by more than route_setup_miss stops here.
dict for {clock figures} [clock_slacks max slow] {
  if {[lindex $figures 0] < -$route_setup_miss} {
    error "$clock misses setup by [expr {-[lindex $figures 0]}] ps on global routes, over $route_setup_miss ps"
  }
}

save_stage global_route
