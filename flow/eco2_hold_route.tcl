source flow/common.tcl
set ::clock_tree_built 1
set pass $::env(ECO2_HOLD_PASS)
load_stage eco2_hold$pass
set_propagated_clock [all_clocks]
source $flow_dir/eco2_hold${pass}_touched.tcl
set block [ord::get_db_block]

# ROUTE THE HOLD NETS
# As for the gates, only the nets whose pins changed lose their wires, and every other net's
# wiring is held.
global_route -start_incremental
foreach name $eco_touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "touched net $name is gone" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
puts "eco2 hold route: pass $pass, [llength $eco_touched] nets routed again"

source flow/eco_hold.tcl
set layers [split $signal_layers -]
eco_route_held $eco_touched {M1 V1 M2 V2 M3} 0.1 -bottom_routing_layer [lindex $layers 0] \
  -top_routing_layer [lindex $layers 1] -output_drc $flow_dir/eco_drc.rpt -verbose 1

set antennas [check_antennas -report_file $flow_dir/eco2_hold${pass}_antenna.rpt]
if {$antennas} { error "$antennas antenna violations after routing" }

global_connect
save_stage eco2_hold${pass}_route
