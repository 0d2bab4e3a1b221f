source flow/common.tcl

set failures 0
proc fail {text} {
  incr ::failures
  puts "FAIL: $text"
}

# QUERIES AND EXCEPTIONS OF THE CONSTRAINTS
# Every query of the constraints must find something, and every exception must cover a path.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::checked_$query
  proc $query {args} [format {
    set found [::checked_%1$s {*}$args]
    if {![llength $found] && "-quiet" ni $args} { fail "%1$s $args matches nothing" }
    return $found
  } $query]
}
set exceptions {}
foreach command {set_max_delay set_false_path set_multicycle_path} {
  rename $command ::checked_$command
  proc $command {args} [format {
    set ends {}
    foreach {option value} [lrange $args 0 end] {
      if {$option in {-from -to -through}} { lappend ends $option $value }
    }
    lappend ::exceptions [list "%1$s $args" $ends]
    ::checked_%1$s {*}$args
  } $command]
}

load_stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "scan_stitch"}]
puts "constraints: $::env(SDC_FILE)"

foreach exception $exceptions {
  lassign $exception text ends
  if {![llength [find_timing_paths {*}$ends -path_delay min_max -unconstrained]]} {
    fail "no path for: $text"
  }
}

# UNCONSTRAINED ENDPOINTS
# The flow's own constraints leave scan_en free on purpose, so endpoints are judged in the
# sign-off modes, where it is held.
with_output_to_variable report { check_setup -verbose }
if {$::env(CHECK_ENDPOINTS) && [string trim $report] ne ""} {
  foreach line [lrange [split [string trim $report] "\n"] 0 20] { puts "  $line" }
  fail "check_setup reports unconstrained or missing constraints"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend macros $inst } }
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is not fixed ([$inst getPlacementStatus])" }
  if {[$inst getOrient] ni {R0 MY}} { fail "macro $name is not upright ([$inst getOrient])" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < [$box xMax] && [$area xMax] > [$box xMin] && [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
      fail "macro $name covers row [$row getName]"
      break
    }
  }
  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} continue
    set next [$other getBBox]
    if {[$next xMin] < [$box xMax] && [$next xMax] > [$box xMin] && [$next yMin] < [$box yMax] && [$next yMax] > [$box yMin]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}
set expected_macros 0
foreach {store pattern count} $macro_stores { incr expected_macros $count }
if {[llength $macros] != $expected_macros} { fail "[llength $macros] macros, expected $expected_macros" }

# SUPPLIES
set loose 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set kind [[$term getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {[incr loose] <= 10} { fail "[$inst getName]/[[$term getMTerm] getName] is not on a $kind net" }
    }
  }
}
if {$loose > 10} { fail "[expr {$loose - 10}] more supply pins off their nets" }
# Cells are not on their rows before detailed placement, so the grid is checked as a floorplan:
# each supply's straps and rails in one piece. The pins are checked above by their nets.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} { fail "supply $net: $message" }
}

puts "place-check: $failures failures"
exit [expr {$failures > 0}]
