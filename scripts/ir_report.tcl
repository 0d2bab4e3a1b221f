source $::env(SETUP_DIR)/libs.tcl
set out $::env(IR_DIR)
source $out/ir_settings.tcl
suppress_message STA 1212

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lef { read_lef $lef }
set libs [set lib_$ir_corner]
foreach lib $libs { read_liberty $lib }
read_def $::env(IR_DEF)
read_sdc $::env(CHECK_SDC)
set block [ord::get_db_block]

# RESISTANCE
# The kit's layer values, and for M8 and M9, which the kit leaves without resistance, the value
# that sign-off takes for them.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# POWER
# Cells draw their Liberty power at the timer's default activity (0.1 toggles a cycle at the
# inputs, carried through the logic), an estimate in place of the workload's. Each macro draws
# the power that the sign-off configuration gives it.
set macros 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[info exists ir_macro_mw($master)]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$ir_macro_mw($master) / 1000.0}]
    incr macros
  }
}
with_output_to_variable text { report_power }
if {![regexp {\nTotal\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total] ||
    ![regexp {\nMacro\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> macro_total]} {
  error "no total in report_power: $text"
}
puts [format "cells %.1f mW at the %s corner (Liberty, default activity), %d macros at their given power" \
  [expr {($total - $macro_total) * 1000}] $ir_corner $macros]

# SUPPLY
set file [open "|gzip -dcf [lindex $libs 0]"]
set head [read $file 20000]
catch {close $file}
if {![regexp {voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)} $head -> supply]} { error "no VDD voltage in [lindex $libs 0]" }

# DROP PER RAIL
set failures 0
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set top ""
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {$top eq "" || [$layer getRoutingLevel] > [$top getRoutingLevel]} { set top $layer }
    }
  }
  if {$top eq "" || [$top getName] ne $ir_layer($net)} {
    error "sources of $net are on $ir_layer($net), its grid ends on [expr {$top eq "" ? "nothing" : [$top getName]}]"
  }
  set sources [open $out/$net.points]
  set vsrc [open $out/$net.vsrc w]
  foreach line [split [string trim [read $sources]] "\n"] { puts $vsrc "$line, $volts" }
  close $sources
  close $vsrc

  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.csv

  # The worst place is the pin farthest from the rail's own voltage.
  set file [open $out/$net.csv]
  gets $file header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} { error "unexpected header in $out/$net.csv: $header" }
  set worst -1.0
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} { error "unparsed line in $out/$net.csv: $line" }
    set drop [expr {abs([lindex $fields 5] - $volts)}]
    if {$drop > $worst} { set worst $drop; set place $fields }
  }
  close $file
  if {$worst < 0} { error "no pin voltage in $out/$net.csv" }
  set percent [expr {100 * $worst / $supply}]
  lassign $place inst pin layer x y
  set inst [string map {\\ ""} $inst]
  puts [format "%s: worst static drop %.2f mV, %.2f%% of %.3f V (limit %.1f%%), at %s/%s on %s (%.2f, %.2f) um" \
    $net [expr {$worst * 1000}] $percent $supply $ir_limit_pct $inst $pin $layer $x $y]
  if {$percent > $ir_limit_pct} {
    puts [format "FAIL: %s drops %.2f%%, over %.1f%%" $net $percent $ir_limit_pct]
    incr failures
  }
}

puts "ir-report: $failures failures"
exit [expr {$failures > 0}]
