proc fail {text} {
  puts "flat-harness: FAIL: $text"
  exit 1
}

proc note {text} {
  puts "flat-harness: $text"
}

proc input_file {variable what} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} { fail "no $what given ($variable)" }
  set path $::env($variable)
  if {![file readable $path]} { fail "no $what '$path'" }
  return $path
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
if {$mode ni {flat alone}} { fail "FLAT_MODE is '$mode', not flat or alone" }
if {$corner ni {FF SS}} { fail "FLAT_CORNER is '$corner', not FF or SS" }
set started [clock milliseconds]
proc elapsed {what} { note [format "%-34s %7.1f s" $what [expr {([clock milliseconds] - $::started) / 1000.0}]] }

# LIBRARIES
set libs_file [file join [input_file SETUP_DIR "set-up folder"] libs.tcl]
if {![file readable $libs_file]} { fail "no libs.tcl in '$::env(SETUP_DIR)'" }
source $libs_file
set libraries [expr {$corner eq "FF" ? $lib_fast : $lib_slow}]
if {![llength $libraries]} { fail "no Liberty files for $corner in $libs_file" }
foreach library $libraries {
  if {![file readable $library]} { fail "no Liberty file '$library'" }
  read_liberty $library
}

# NETLIST
set netlist [input_file FLAT_NETLIST netlist]
set spef [input_file FLAT_SPEF "parasitics file"]
read_verilog $netlist
if {$mode eq "flat"} {
  set harness $::env(FLAT_HARNESS)
  foreach file {harness.v harness.sdc harness.spef harness_settings.tcl} {
    if {![file readable [file join $harness $file]]} { fail "no harness file '[file join $harness $file]'" }
  }
  read_verilog [file join $harness harness.v]
  link_design dei_flat_top
  set prefix u_dei/
} else {
  link_design dei_top
  set prefix ""
}
elapsed "netlist linked"

# CONSTRAINTS AND PARASITICS
# Alone, the block is timed as sign-off times it: the parasitics, the helper's SDC procedures and
# the block's functional constraints, then propagated clocks. The parasitics must come first:
# read after the constraints, the port budgets count from an arrival without wires, and the port
# paths' slacks move by up to 5 ps.
if {$mode eq "alone"} {
  set helpers [input_file SIGNOFF_HELPERS "sign-off helpers folder"]
  if {![file readable [file join $helpers sdc.tcl]]} { fail "no sdc.tcl in '$helpers' (SIGNOFF_HELPERS)" }
  read_spef $spef
  set ::clock_tree_built 1
  source [file join $helpers sdc.tcl]
  set sdc_dir [expr {[info exists ::env(SDC_DIR)] && $::env(SDC_DIR) ne "" ? $::env(SDC_DIR) : "constraints"}]
  read_sdc [file join $sdc_dir func.sdc]
  set_propagated_clock [all_clocks]
  set expected_period $::env(FLAT_VCLK_PERIOD)
  set period [get_property [get_clocks vclk] period]
  if {abs($period - $expected_period) > 0.01} {
    fail "the block's constraints give vclk $period ps, the design description $expected_period ps"
  }
} else {
  source [file join $harness harness_settings.tcl]
  read_sdc [file join $harness harness.sdc]
  read_spef -path u_dei $spef
  read_spef [file join $harness harness.spef]
}
sta::set_analysis_type_cmd on_chip_variation
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
  set extra [input_file FLAT_EXTRA_SDC "extra constraints"]
  note "extra constraints from $extra"
  read_sdc $extra
}
elapsed "constraints and parasitics read"

# ANNOTATION
# Dangling outputs (spare cells, unused macro outputs, the capture flops' QN) have no wire; every
# driver with a load must be annotated in full.
proc load_count {pin} {
  set count 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && [$other is_load] && ![$other is_hierarchical]} { incr count }
  }
  $iterator finish
  return $count
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated -1
set partial -1
set section ""
set loaded_unannotated {}
set dangling 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> unannotated]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
    set section partial
  } elseif {[regexp {^ (\S.*)$} $line -> name] && ![string match " *" $name]} {
    if {$section eq "unannotated"} {
      set pins [get_pins -quiet $name]
      if {![llength $pins]} { set pins [get_ports -quiet $name] }
      if {![llength $pins]} { fail "unannotated driver '$name' is not found" }
      set pin [lindex $pins 0]
      if {[get_property $pin is_port]} { set pin [sta::get_port_pin $pin] }
      if {[load_count $pin]} { lappend loaded_unannotated $name } else { incr dangling }
    }
  } elseif {[regexp {^  \S} $line] || [string trim $line] eq ""} {
  } else {
    fail "unparsed line of the parasitics annotation report: '$line'"
  }
}
if {$unannotated < 0 || $partial < 0} { fail "no counts in the parasitics annotation report" }
note "parasitics: $unannotated drivers unannotated, $dangling of them without loads; $partial partially annotated"
if {[llength $loaded_unannotated]} {
  fail "[llength $loaded_unannotated] drivers with loads have no parasitics, for example [lindex $loaded_unannotated 0]"
}
if {$partial} { fail "$partial drivers are annotated in part only" }

# ARRIVALS
# Rising edge at a pin, midway between early and late, as the block's final report takes it
proc mid_arrival {pin} {
  set pin [get_pins $pin]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [mid_arrival $pin]}] }
  return [expr {$sum / [llength $pins]}]
}

# The leaf pins of a block clock port, inside the block
proc port_pins {clock} {
  set pins [get_pins -quiet -of_objects [get_nets $::prefix$clock] -filter "direction == input"]
  if {![llength $pins]} { fail "no pins on the $clock port net" }
  return $pins
}

proc port_slew {clock} {
  set slew 0.0
  foreach pin [port_pins $clock] {
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {![string is double -strict $value]} { fail "no slew at [get_full_name $pin]" }
      if {$value > $slew} { set slew $value }
    }
  }
  return $slew
}

proc write_conditions {lines} {
  set file [open [file join $::out conditions.txt] w]
  puts $file [join $lines "\n"]
  close $file
  foreach line $lines { note $line }
}

set clocks {vclk fclk cfg_clk}
if {$mode eq "alone"} {
  set lines [list [format "%-8s %-3s %12s %12s" clock corner port_slew_ps insertion_ps]]
  foreach clock $clocks {
    lappend lines [format "%-8s %-3s %12.2f %12.2f" $clock $corner [port_slew $clock] [mean_arrival [port_pins $clock]]]
  }
  write_conditions $lines
} else {
  # TOP TREE
  foreach clock $clocks {
    if {![get_property [get_clocks $clock] is_propagated]} { fail "$clock is an ideal clock at the top" }
  }

  # The neighbour flops' arrival is balanced to the block's mean register arrival by the choice of
  # the buffers in each neighbour chain. The delay that each choice adds at each stage is measured,
  # the combination nearest the target is taken from those sums, and the round is repeated from
  # there, because a buffer's input load changes the stage before it.
  proc neighbour_error {clock} {
    return [expr {[mean_arrival $::balance_pins($clock)] - $::target($clock)}]
  }

  proc balance_chain {clock} {
    set buffers $::chain_buffers($clock)
    set error [neighbour_error $clock]
    for {set round 1} {$round <= 5 && abs($error) > 0.25} {incr round} {
      set sums [dict create 0.0 {}]
      foreach buffer $buffers {
        set current [get_property [get_cells $buffer] ref_name]
        set deltas {}
        foreach choice $::chain_choices {
          replace_cell $buffer $choice
          lappend deltas $choice [expr {[neighbour_error $clock] - $error}]
        }
        replace_cell $buffer $current
        set next [dict create]
        dict for {sum chosen} $sums {
          foreach {choice delta} $deltas {
            set key [format %.2f [expr {$sum + $delta}]]
            if {![dict exists $next $key]} { dict set next $key [concat $chosen [list $choice]] }
          }
        }
        set sums $next
      }
      set best ""
      dict for {sum chosen} $sums {
        if {$best eq "" || abs($error + $sum) < abs($error + $best_sum)} {
          set best $chosen
          set best_sum $sum
        }
      }
      foreach buffer $buffers choice $best { replace_cell $buffer $choice }
      set error [neighbour_error $clock]
    }

    # A last pass, one buffer at a time, takes up what the sums missed.
    foreach buffer $buffers {
      if {abs($error) <= 0.25} break
      set best [get_property [get_cells $buffer] ref_name]
      foreach choice $::chain_choices {
        replace_cell $buffer $choice
        set trial [neighbour_error $clock]
        if {abs($trial) < abs($error)} {
          set best $choice
          set error $trial
        }
      }
      replace_cell $buffer $best
    }
  }

  foreach clock $clocks {
    set balance_pins($clock) [lmap flop [concat $launch_flops($clock) $capture_flops($clock)] { string cat $flop /CLK }]
    set insertion($clock) [mean_arrival [port_pins $clock]]
    set target($clock) [expr {$insertion($clock) + $mean_arrival($clock)}]
    balance_chain $clock
    set chain_cells($clock) [lmap buffer $chain_buffers($clock) { get_property [get_cells $buffer] ref_name }]
  }
  elapsed "neighbour chains balanced"

  set lines [list [format "%-8s %-3s %12s %12s %12s %12s %12s %12s  %s" clock corner insertion_ps port_slew_ps \
                     mean_ps target_ps neighbour_ps spread_ps chain]]
  set problems {}
  foreach clock $clocks {
    set flops [concat $launch_flops($clock) $capture_flops($clock)]
    set arrivals [lmap flop $flops { mid_arrival $flop/CLK }]
    set neighbour [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set slew [port_slew $clock]
    lappend lines [format "%-8s %-3s %12.2f %12.2f %12.2f %12.2f %12.2f %12.2f  %s" $clock $corner $insertion($clock) \
                     $slew $mean_arrival($clock) $target($clock) $neighbour $spread [join $chain_cells($clock) ,]]
    lassign $insertion_range($clock) low high
    if {$insertion($clock) < $low || $insertion($clock) > $high} {
      lappend problems [format "%s insertion %.1f ps at %s, outside the stated %g to %g ps" $clock $insertion($clock) $corner $low $high]
    }
    lassign $port_slew_range($clock) low high
    if {$slew < $low || $slew > $high} {
      lappend problems [format "%s port slew %.1f ps at %s, outside the stated %g to %g ps" $clock $slew $corner $low $high]
    }
    if {abs($neighbour - $target($clock)) > $balance_tolerance} {
      lappend problems [format "%s neighbour flops arrive at %.1f ps, %.1f ps from the block's mean arrival" \
                          $clock $neighbour [expr {$neighbour - $target($clock)}]]
    }
  }
  lappend lines "tree: $harness_conditions"
  write_conditions $lines
  if {[llength $problems]} { fail [join $problems "; "] }
}
elapsed "tree measured"

# HOLD SLACKS
proc write_slacks {path filter} {
  set file [open $path.new w]
  set count 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack]} continue
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set startpoint [get_full_name [get_property $path_end startpoint]]
    if {![{*}$filter $endpoint $startpoint]} continue
    puts $file [format "%s\t%.4f\t%s" $endpoint $slack $startpoint]
    incr count
  }
  puts $file end
  close $file
  file rename -force $path.new $path
  return $count
}

proc any_path {endpoint startpoint} { return 1 }
proc inside {endpoint startpoint} {
  set length [string length $::prefix]
  return [expr {[string match $::prefix* $endpoint] && [string first / $endpoint $length] >= 0}]
}
proc port_path {endpoint startpoint} {
  return [expr {![string match $::prefix* $endpoint] || ![string match $::prefix* $startpoint]}]
}

if {$mode eq "alone"} {
  set count [write_slacks [file join $out all.tsv] any_path]
  note "hold endpoints alone: $count"
  set_false_path -hold -from [all_inputs -no_clocks]
} else {
  set count [write_slacks [file join $out ports.tsv] port_path]
  note "port-path hold endpoints flat: $count"
  set_false_path -hold -from [concat [get_cells [concat $launch_flops(vclk) $launch_flops(fclk) $launch_flops(cfg_clk)]] \
                                [all_inputs -no_clocks]]
}
elapsed "all hold paths"

# Paths from ports and neighbours are cut, so each endpoint's worst path starts inside the block.
set count [write_slacks [file join $out internal.tsv] inside]
if {!$count} { fail "no internal hold endpoint" }
note "internal hold endpoints $mode: $count"
elapsed "internal hold paths"
note "shift mode not timed: with scan_en at 1 no clock edge passes the clock gates here, so shift hold stays with sign-off"
note "session done"
