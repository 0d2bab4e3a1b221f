# ECO REPAIR
# The block's ECO stage (flow/eco.tcl) on the ECO's routed database, unchanged but for its
# detailed route: that routes the nets of the cells that the repair added or changed, and holds
# every other net's wiring (flow/eco_hold.tcl), so that the repair moves no neighbour either.
source flow/eco_hold.tcl
rename detailed_route eco_detailed_route
set ::eco_router eco_detailed_route
proc detailed_route {args} {
  # the nets that flow/eco.tcl took the wires off, kept in its variable touched
  eco_route_held [dict keys $::touched] {M1 V1 M2 V2 M3} 0.1 {*}$args
}
source flow/eco.tcl
