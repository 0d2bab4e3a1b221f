source flow/common.tcl
set ::clock_tree_built 1
load_stage eco2_bind
set_propagated_clock [all_clocks]
source $flow_dir/eco2_touched.tcl
set block [ord::get_db_block]

# ROUTE THE CHANGED NETS
# Only nets whose pins changed lose their wires. No cell moves, so the fill stays as it is.
global_route -start_incremental
foreach name $eco_touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "touched net $name is gone" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
puts "eco route: [llength $eco_touched] nets routed again"

source flow/eco_hold.tcl
set layers [split $signal_layers -]
eco_route_held $eco_touched {M1 V1 M2 V2 M3} 0.1 -bottom_routing_layer [lindex $layers 0] \
  -top_routing_layer [lindex $layers 1] -output_drc $flow_dir/detail_route_drc.rpt -verbose 1

# Antennas are mended by layer changes alone, since a diode is a base-layer cell.
set antennas [check_antennas -report_file $flow_dir/detail_route_antenna.rpt]
if {$antennas} { error "$antennas antenna violations after routing" }

global_connect
save_stage detail_route

extract_parasitics -ext_model_file $rcx_rules
write_spef $flow_dir/detail_route.spef
