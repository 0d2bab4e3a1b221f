source $::env(SETUP_DIR)/libs.tcl
source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set views $::env(VIEWS_DIR)
set view $::env(VIEW)

# ABSTRACT AND NETLIST
# Every layer that the block uses is blocked over the whole outline, so that the top routes
# nothing across it. The default abstract leaves the gaps between the block's own wires open.
if {$view eq "abstract"} {
  read_db $flow_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $views/dei_top.lef
  write_verilog -remove_cells [concat $fill_cells TAPCELL*] $views/dei_top.v
  exit
}

# ONE CORNER
# With several corners loaded, a timing model can take another corner's clock-to-output, so each
# corner has a session of its own. The constraints of each mode are written at the slow corner.
array set libraries [list slow $lib_slow typical $lib_typical fast $lib_fast]
set corner [expr {[info exists libraries($view)] ? $view : "slow"}]
foreach lib $libraries($corner) { read_liberty $lib }
read_db $flow_dir/final.odb
set ::clock_tree_built 1

# MODE CONSTRAINTS
# Each mode's constraints as the layout was timed with them, driving cells included. They are read
# after the extracted parasitics, so that every port budget counts from the register nearest the
# mean clock arrival of the routed tree, and written with that register named.
if {![info exists libraries($view)]} {
  read_spef $views/dei_top_slow.spef
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  write_sdc $views/dei_top_$view.sdc
  exit
}

# CONSTRAINTS
# The functional constraints without the ports' driving cell, so that no driver of the block's own
# choosing enters the model. The parent gives its own drivers.
rename set_driving_cell ""
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# PARASITICS
# The final layout's extraction as sign-off extracts; the kit has one rule set for every corner.
if {![file exists $flow_dir/final_rcx.spef]} { error "no parasitics '$flow_dir/final_rcx.spef'" }
file copy -force $flow_dir/final_rcx.spef $views/dei_top_$corner.spef
read_spef $views/dei_top_$corner.spef

# TIMING MODEL
write_timing_model -library_name dei_top_$corner $views/dei_top_$corner.lib
