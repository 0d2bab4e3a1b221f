source $::env(SETUP_DIR)/libs.tcl
source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)

# Power is taken at the typical corner, as sign-off takes it.
foreach lib $lib_typical { read_liberty $lib }
read_db $flow_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/func.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rcx_rules
write_spef $flow_dir/ir_drop.spef
read_spef $flow_dir/ir_drop.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# BUMPS
# Each rail's bumps stand on a square grid of bump_pitch, and the VSS grid is offset by half a
# pitch in both directions, so the two rails form a checkerboard. The array is centred on the die.
proc array_start {length pitch} {
  set span [expr {$pitch * floor(($length - $::bump_size) / ($pitch / 2)) / 2}]
  return [expr {($length - $span) / 2}]
}
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set x0 [array_start $die_width $bump_pitch]
set y0 [array_start $die_height $bump_pitch]
set half [expr {$bump_pitch / 2}]
set bumps {}
for {set column 0} {$x0 + $column * $half <= $die_width - $bump_size / 2} {incr column} {
  for {set row 0} {$y0 + $row * $half <= $die_height - $bump_size / 2} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    dict lappend bumps $net [list [expr {$x0 + $column * $half}] [expr {$y0 + $row * $half}]]
  }
}

# FOOTPRINTS
# A bump feeds its rail through the part of each M9 strap of that rail under its pad. That part
# is given as a row of squares of the strap's width along the strap.
set toml [open $flow_dir/power_sources.toml w]
foreach net {VDD VSS} {
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
    }
  }
  set points {}
  foreach bump [dict get $bumps $net] {
    lassign $bump x y
    set left [expr {$x - $bump_size / 2}]
    set right [expr {$x + $bump_size / 2}]
    set low [expr {$y - $bump_size / 2}]
    set high [expr {$y + $bump_size / 2}]
    foreach strap $straps {
      lassign $strap strap_left strap_low strap_right strap_high
      if {$strap_right <= $left || $strap_left >= $right} continue
      set width [expr {$strap_right - $strap_left}]
      set middle [expr {($strap_left + $strap_right) / 2}]
      for {set along [expr {max($low, $strap_low) + $width / 2}]} {$along <= min($high, $strap_high) - $width / 2} \
        {set along [expr {$along + $width}]} {
        lappend points [list $middle $along $width]
      }
    }
  }
  set vsrc [open $flow_dir/ir_drop_$net.vsrc w]
  foreach point $points { puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" {*}$point [expr {$net eq "VDD" ? $supply_voltage : 0}]] }
  close $vsrc
  puts $toml "sources.$net = \["
  foreach point $points { puts $toml [format "  \[\"M9\", %.3f, %.3f\]," {*}[lrange $point 0 1]] }
  puts $toml "\]"
  puts "$net: [llength [dict get $bumps $net]] bumps, [llength $points] source squares on the M9 straps"
}
close $toml

# POWER
# A uniform activity stands in for the workload here, and each macro draws the power that the
# settings give its master.
set_power_activity -global -activity $ir_activity
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $macro_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}
report_power

# STATIC DROP
# The kit's LEF gives M8 and M9 no resistance, so they take M7's ohms a square, as sign-off does.
foreach layer {M8 M9} { set_layer_rc -layer $layer -resistance $top_metal_resistance }
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
set file [open $flow_dir/ir_drop_report.txt w]
foreach net {VDD VSS} {
  with_output_to_variable text {
    analyze_power_grid -net $net -vsrc $flow_dir/ir_drop_$net.vsrc -voltage_file $flow_dir/ir_drop_$net.csv
  }
  puts $text
  puts $file "$net\n$text"
}
close $file
