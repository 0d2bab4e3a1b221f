source $::env(SETUP_DIR)/libs.tcl
source flow/settings.tcl
set netlist $::env(CHECK_NETLIST)
set failures 0
proc fail {text} {
  incr ::failures
  puts "FAIL: $text"
}

# ONE MODULE
# The netlist defines the block alone. Any other module, even an empty one, would stand in for a
# cell that the kit or the macro should give.
set file [open $netlist]
set modules [regexp -all -inline -line {^\s*module\s+([^\s(;]+)} [read $file]]
close $file
set defined [lmap {line name} $modules { set name }]
if {$defined ne {dei_top}} {
  fail "the netlist defines [llength $defined] modules ([lrange $defined 0 4]), expected dei_top alone"
}

# KIT AND MACRO ONLY
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lef { read_lef $lef }
foreach lib $lib_typical { read_liberty $lib }
read_verilog $netlist
link_design dei_top

# Every cell of the netlist has a Liberty view too, not a LEF alone.
set counts {}
foreach inst [[ord::get_db_block] getInsts] { dict incr counts [[$inst getMaster] getName] }
dict for {name count} $counts {
  if {![llength [get_lib_cells -quiet */$name]]} {
    fail "$count instances of $name, which no Liberty of the kit or macro holds"
  }
}
set macros 0
foreach master $macro_master { if {[dict exists $counts $master]} { incr macros [dict get $counts $master] } }
set instances [tcl::mathop::+ {*}[dict values $counts]]
puts "linked $instances instances of [dict size $counts] cells, $macros of them $macro_master"

puts "check_views_netlist: $failures failures"
exit [expr {$failures > 0}]
