# SLOW CORNER
source $::env(SETUP_DIR)/libs.tcl
foreach lib $lib_slow { read_liberty $lib }
read_db $::env(CHECK_DB)
source $::env(SETUP_DIR)/rc.tcl
source $::env(ESTIMATES_HOOK)

# CONSTRAINTS
# With the tree built, the constraints count the port budgets from the registers' mean clock
# arrival.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# Placement or global-route estimates, or an extracted SPEF file
set parasitics $::env(CHECK_PARASITICS)
switch -- $parasitics {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  default {
    if {![file exists $parasitics]} { error "no parasitics file '$parasitics'" }
    read_spef $parasitics
  }
}
