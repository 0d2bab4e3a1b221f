# HOLD MARGIN AT THE CAPTURE PIN
# Each hold endpoint below the margin gets a delay cell in front of its own pin, placed at that
# pin, so that only the path into that endpoint is slowed: a cell at the launch side or on a shared
# net would slow every path from that register. The cell is the kit's HB1xp67 in RVT, or in SLVT
# where the endpoint has less than short_setup ps of setup at the slow corner, since SLVT adds the
# least slow-corner delay for its fast-corner delay (13.3 and 23.3 ps at 10 ps slew, against 17.9
# and 35.6 ps in RVT). Rounds repeat until every endpoint meets the margin or gains nothing. A cell
# that takes its endpoint's setup below 0 at the slow corner goes back out, and the endpoint is
# listed as unmet. The registers that inputs reach keep port_hold_margin where it is the larger.
# Returns the lines of the report.
proc hold_margin_endpoints {margin} {
  set ends [dict create]
  foreach scene {fast slow} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
                    -endpoint_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      if {$slack >= $margin} break
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      if {![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 1]} {
        dict set ends $name [list $pin $slack $scene]
      }
    }
  }
  return $ends
}

proc hold_margin_repair {margin short_setup {rounds 4}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set lines {}
  set unmet {}
  set added {}
  port_hold_uncertainty 1 $margin
  unset_dont_use $::hold_cells
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [hold_margin_endpoints $margin]
    set count 0
    dict for {name entry} $ends {
      lassign $entry pin slack scene
      if {[dict exists $unmet $name]} continue
      if {[get_property $pin is_port]} {
        dict set unmet $name "output port, no cell inside the block"
        continue
      }
      set at [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$at - 1}]]]
      if {$inst eq "NULL"} { error "hold margin: no instance for $name" }
      set term [$inst findITerm [string range $name [expr {$at + 1}] end]]
      if {$term eq "NULL"} { error "hold margin: no pin for $name" }
      set setup [get_property $pin slack_max]
      set flavour [expr {$setup < $short_setup ? "SL" : "R"}]
      lassign [$term getAvgXY] found x y
      if {!$found} { set box [$inst getBBox]; set x [$box xMin]; set y [$box yMin] }
      set cell [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_$flavour -load_pins $pin \
                  -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
                  -buffer_name hold_margin -net_name hold_margin_net]
      set cell_name [get_full_name $cell]
      dict set added $cell_name [list $name $slack $scene $setup $flavour]
      lappend lines [format "round %d: %-64s hold %6.1f ps at %s, setup %7.1f ps at SS, %s HB1xp67_%s" \
        $round $name $slack $scene $setup $cell_name $flavour]
      incr count
    }
    if {!$count} break
  }

  # Setup at the slow corner: a cell that took its endpoint below 0 is taken out again.
  dict for {cell_name entry} $added {
    lassign $entry name
    set pin [get_pins -quiet $cell_name/Y]
    set setup [get_property [get_pins $cell_name/A] slack_max]
    if {$setup < 0} {
      remove_buffers [get_cells $cell_name]
      dict set unmet $name [format "setup %.1f ps at SS with the cell" $setup]
      dict unset added $cell_name
    }
  }
  set_dont_use $::hold_cells
  set left [hold_margin_endpoints $margin]
  port_hold_uncertainty 0
  dict for {name entry} $left {
    if {![dict exists $unmet $name]} { dict set unmet $name "below the margin after $rounds rounds" }
  }
  lappend lines [format "hold margin %.1f ps: %d cells added, %d endpoints left below it" $margin [dict size $added] [dict size $left]]
  dict for {name why} $unmet {
    set slack [expr {[dict exists $left $name] ? [format %.1f [lindex [dict get $left $name] 1]] : "-"}]
    lappend lines "unmet: $name, hold $slack ps: $why"
  }
  return $lines
}

# CLOCK SKEW TRIM
# Where the late arrivals of a clock's sinks at the slow corner spread over more than the target,
# the leaf buffers that drive the earliest sinks go one flavour slower (LVT to RVT, SLVT to LVT).
# The footprint stays, so no wire moves, and the hold repair that follows sees the new clock.
# Rounds stop at the target or when no earliest sink has a faster leaf buffer left.
proc clock_skew_trim {clock target {rounds 4}} {
  set block [ord::get_db_block]
  set lines {}
  array set slower {SL L L R}
  for {set round 1} {$round <= $rounds} {incr round} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      lappend arrivals [list [get_property $pin arrival_max_rise] $pin]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set earliest [lindex $arrivals 0 0]
    set skew [expr {[lindex $arrivals end 0] - $earliest}]
    lappend lines [format "round %d: %s skew %.1f ps at the slow corner, target %.1f ps" $round $clock $skew $target]
    if {$skew <= $target} break
    set swaps {}
    foreach entry $arrivals {
      lassign $entry arrival pin
      if {$arrival > $earliest + $skew - $target} break
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {$driver eq ""} continue
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF\w+_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} continue
      dict set swaps [$inst getName] [list $master $stem$slower($flavour)]
    }
    if {![dict size $swaps]} {
      lappend lines "no leaf buffer of the earliest sinks is left to slow"
      break
    }
    dict for {name masters} $swaps {
      replace_cell $name [lindex $masters 1]
      lappend lines "  $name [lindex $masters 0] -> [lindex $masters 1]"
    }
  }
  return $lines
}
