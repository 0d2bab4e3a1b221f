source flow/common.tcl
source flow/corners.tcl
source flow/report.tcl
load_stage place
define_scenes

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK WIRES
set_wire_rc -clock -layer M5

# GATED BRANCHES
# Every clock gate must drive a tree of its own. The builder leaves a gate with under two clusters
# of registers driving them straight, and a leaf buffer put in behind it afterwards makes its
# registers one buffer late, 15 to 30 ps behind the rest. Such gates get their leaf buffer before
# the tree, held while it is built, so that the builder balances it with the other leaves.
proc gate_registers {inst} {
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} { return 0 }
  return [llength [lsearch -all [lmap term [$net getITerms] { [[$term getInst] getMaster] getName }] SDF*]]
}
set gate_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_gates} continue
  set registers [gate_registers $inst]
  if {!$registers || $registers >= 2 * $clock_cluster_size} continue
  set net [[$inst findITerm GCLK] getNet]
  lappend gate_buffers [insert_buffer -buffer_cell $clock_leaf_buffer -net [get_nets [$net getName]] \
    -buffer_name clkbuf_gate -net_name clknet_gate]
  puts "[$inst getName] gets a leaf buffer before the tree for its $registers registers"
}
if {[llength $gate_buffers]} { set_dont_touch $gate_buffers }

# TREES
# The macros' clock pins stay on their nets, and the builder balances them with the registers.
set clock_cells [concat $clock_buffers $clock_inverters]
set tree_options [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis -buf_list $clock_cells -root_buf $clock_root_buffer -sink_clustering_buffer $clock_leaf_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter {*}$tree_options
if {[llength $gate_buffers]} { unset_dont_touch $gate_buffers }

# Any gate that the tree still leaves driving registers straight gets one leaf buffer.
set mended 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_gates} continue
  set registers [gate_registers $inst]
  if {!$registers} continue
  set net [[$inst findITerm GCLK] getNet]
  insert_buffer -buffer_cell $clock_leaf_buffer -net [get_nets [$net getName]] -buffer_name clkbuf_gate -net_name clknet_gate
  puts "[$inst getName] drove $registers registers straight and gets a leaf buffer"
  incr mended
}
puts "gated branches without a tree: $mended"

# Where the settings ask for it, a clock's root buffer stands at the core's edge beside its port,
# so that the port's net reaches no macro, and the legalizer then finds it a site.
set core [$block getCoreArea]
foreach clock $clock_roots_at_port {
  set term [$block findBTerm $clock]
  set loads [lmap iterm [[$term getNet] getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
  if {[llength $loads] != 1} { error "clock port $clock drives [llength $loads] cells, expected its root buffer alone" }
  set pin [$term getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[[lindex $loads 0] getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[[lindex $loads 0] getMaster] getHeight])}]
  [lindex $loads 0] setLocation $x $y
  puts "[[lindex $loads 0] getName] moved beside port $clock"
}

detailed_placement

estimate_parasitics -placement
report_clock_skew
report_clock_latency

save_stage cts
