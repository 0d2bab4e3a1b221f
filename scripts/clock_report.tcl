source scripts/load_timing.tcl
set slvt_limit 35.0
set skew_limit 30.0
if {[info exists ::env(VCLK_SKEW_TARGET)] && $::env(VCLK_SKEW_TARGET) ne ""} {
  if {![string is double -strict $::env(VCLK_SKEW_TARGET)]} { error "bad vclk skew target '$::env(VCLK_SKEW_TARGET)'" }
  set vclk_skew_limit $::env(VCLK_SKEW_TARGET)
} else {
  set vclk_skew_limit $skew_limit
}

set failures 0
proc fail {text} {
  incr ::failures
  puts "FAIL: $text"
}

# UTILIZATION
# Cells, taps and macros over the core, without fill and decap cells. Taps have no function, so
# they do not count in the threshold voltage mix.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} continue
  incr cells
  if {[string match *_SL $name]} { incr slvt }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "utilization %.1f%% of the core (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# CLOCKS
# Insertion delay is the late arrival of the rising edge at the clock pins of the registers and
# macros, derates included, and skew is the latest less the earliest of them. report_clock_skew
# would count the enable paths of the clock gates, whose clock pins sit near the root.
puts [format "%-8s %7s %14s %15s %14s %9s" clock sinks insertion_min insertion_mean insertion_max skew_ps]
foreach clock {vclk fclk cfg_clk} {
  set pins [all_registers -clock_pins -clock $clock]
  if {![llength $pins]} { fail "clock $clock has no register"; continue }
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set skew [expr {$latest - $earliest}]
  puts [format "%-8s %7d %14.1f %15.1f %14.1f %9.1f" $clock [llength $pins] $earliest $mean $latest $skew]
  set limit [expr {$clock eq "vclk" ? $vclk_skew_limit : $skew_limit}]
  if {$skew > $limit} { fail [format "%s skew %.1f ps is over %.1f ps" $clock $skew $limit] }
}

puts [format "skew limits: vclk %.1f ps, the others %.1f ps" $vclk_skew_limit $skew_limit]

# THRESHOLD VOLTAGE MIX
set share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT %d of %d cells, %.1f%%, limit %.0f%%" $slvt $cells $share $slvt_limit]
if {$share > $slvt_limit} { fail [format "SLVT share %.1f%% is over %.0f%%" $share $slvt_limit] }

puts "clock-report: $failures failures"
exit [expr {$failures > 0}]
