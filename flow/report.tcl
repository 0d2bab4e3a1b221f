# STAGE FIGURES

proc design_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set cells 0
  set macros 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      incr macros
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  return [list $cells $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}] $macros]
}

# Worst and total negative slack of the paths captured by each clock, in one scene, the count of
# failing endpoints and the count of those under a margin
proc clock_slacks {side scene {margin 0}} {
  set result {}
  foreach clock {vclk fclk cfg_clk} { dict set result $clock [list 1e30 0.0 0 0] }
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
                  -endpoint_path_count 1 -sort_by_slack] {
    set clock [get_property $path endpoint_clock]
    if {$clock eq ""} continue
    set clock [get_name $clock]
    if {![dict exists $result $clock]} continue
    lassign [dict get $result $clock] worst total count short
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} { set total [expr {$total + $slack}]; incr count }
    if {$slack < $margin} { incr short }
    dict set result $clock [list $worst $total $count $short]
  }
  return $result
}

# Share of the cells in each threshold voltage flavour
proc flavour_shares {} {
  set counts {}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    if {![regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} continue
    dict incr counts $flavour
    incr total
  }
  return [join [lmap flavour [lsort [dict keys $counts]] {
    format "%s %.1f%%" $flavour [expr {100.0 * [dict get $counts $flavour] / $total}]
  }] ", "]
}

proc write_stage_report {stage margin {extra {}}} {
  set file [open $::flow_dir/${stage}_report.txt w]
  lassign [design_area] cells cell_area macro_area utilization macros
  puts $file [format "instances %d cells and %d macros, cell area %.1f um2, utilization %.1f%%" \
    $cells $macros $cell_area $utilization]
  puts $file "threshold voltages: [flavour_shares]"
  puts $file "\nsetup at the slow corner, margin $margin ps"
  puts $file [format "%-8s %10s %12s %10s %14s" clock wns_ps tns_ps failing below_margin]
  dict for {clock figures} [clock_slacks max slow $margin] {
    lassign $figures worst total count short
    puts $file [format "%-8s %10.1f %12.1f %10d %14d" $clock $worst $total $count $short]
  }
  puts $file "\nhold at the fast and the slow corner"
  puts $file [format "%-8s %10s %12s %10s %10s" clock fast_ps tns_ps failing slow_ps]
  set slow [clock_slacks min slow]
  dict for {clock figures} [clock_slacks min fast] {
    lassign $figures worst total count
    puts $file [format "%-8s %10.1f %12.1f %10d %10.1f" $clock $worst $total $count [lindex [dict get $slow $clock] 0]]
  }
  with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  set count [regexp -all -line {\(VIOLATED\)} $limits]
  puts $file "\nslew, capacitance and fanout violations: $count"
  if {$extra ne ""} { puts $file "\n[string trimright $extra]" }
  close $file
  set file [open $::flow_dir/${stage}_report.txt]
  puts [read $file]
  close $file
}

# CLOCK ARRIVALS
# The clock pins of the registers on port paths: those that inputs reach, and those that start a
# path to an output. The asynchronous resets are bounded by set_max_delay and are left out.
proc input_register_pins {} {
  set inputs {}
  foreach port [all_inputs] {
    set name [get_name $port]
    if {$name in $::async_inputs || $name eq "scan_en" || [llength [get_clocks -quiet $name]]} continue
    lappend inputs $port
  }
  set pins {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} continue
    dict set pins [get_full_name [get_cells -of_objects $end]]/CLK 1
  }
  return [dict keys $pins]
}

proc output_register_pins {} {
  set pins {}
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} continue
    dict set pins [get_full_name [get_cells -of_objects $start]]/CLK 1
  }
  return [dict keys $pins]
}

proc port_register_pins {} {
  return [lsort -unique [concat [input_register_pins] [output_register_pins]]]
}

# HOLD REPAIR
# The registers that inputs reach are repaired with port_hold_margin on top of the constraints'
# hold uncertainty, set on their clock pins for the repair alone. Every other path carries the
# constraints' uncertainty and the margin given.
# A repair to a margin of its own gives them only what port_hold_margin exceeds it by.
proc port_hold_uncertainty {state {margin 0}} {
  if {![info exists ::hold_uncertainty]} { error "the constraints set no hold_uncertainty" }
  set pins [get_pins [input_register_pins]]
  if {$state} {
    set_clock_uncertainty -hold [expr {$::hold_uncertainty + max(0, $::port_hold_margin - $margin)}] $pins
  } else {
    unset_clock_uncertainty -hold $pins
  }
}

# Delay cells are barred from logic by the set-up and freed here for hold alone.
proc repair_hold {margin} {
  port_hold_uncertainty 1
  unset_dont_use $::hold_cells
  set options [expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : ""}]
  repair_timing -hold -hold_margin $margin {*}$options
  set_dont_use $::hold_cells
  port_hold_uncertainty 0
}

# Latency of the rising edge at a clock pin, midway between early and late
proc clock_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 [get_pins $pin] }
  if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2}]]
  }
  return ""
}

# Mean register arrival of each clock, and the port register farthest from it
proc clock_spread_report {} {
  set lines [list [format "%-8s %-5s %9s %9s %9s %8s  %s" clock scene mean_ps port_min port_max worst farthest]]
  set pins [port_register_pins]
  foreach scene {slow fast} {
    set offsets {}
    foreach pin $pins {
      set arrival [clock_arrival $pin $scene]
      if {$arrival eq ""} continue
      lassign $arrival clock time
      dict lappend offsets $clock [list $time $pin]
    }
    dict for {clock entries} $offsets {
      set mean [mean_clock_arrival $clock $scene]
      set times [lmap entry $entries { lindex $entry 0 }]
      set worst 0.0
      set farthest ""
      foreach entry $entries {
        set off [expr {abs([lindex $entry 0] - $mean)}]
        if {$off > $worst} { set worst $off; set farthest [lindex $entry 1] }
      }
      lappend lines [format "%-8s %-5s %9.1f %9.1f %9.1f %8.1f  %s" $clock $scene $mean \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $worst $farthest]
    }
  }
  return [join $lines "\n"]
}
