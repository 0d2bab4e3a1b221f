source flow/common.tcl
source flow/corners.tcl

set part $::env(HOLD_CENSUS_PART)
if {$part ni {after before}} { error "HOLD_CENSUS_PART is '$part', not after or before" }
set started [clock milliseconds]
proc elapsed {what} { puts [format "hold-census: %-36s %6.1f s" $what [expr {([clock milliseconds] - $::started) / 1000.0}]] }

# LAYOUT AND TIMING
# The layout before repair is cts.odb unless HOLD_CENSUS_BEFORE names another stage.
set before_stage [expr {[info exists ::env(HOLD_CENSUS_BEFORE)] && $::env(HOLD_CENSUS_BEFORE) ne "" ? $::env(HOLD_CENSUS_BEFORE) : "cts"}]
set stage [expr {$part eq "after" ? "final" : $before_stage}]
set ::clock_tree_built 1
load_stage $stage
define_scenes
set_propagated_clock [all_clocks]
if {$part eq "after"} {
  set spef $::flow_dir/final_rcx.spef
  if {![file exists $spef]} { error "no parasitics '$spef'" }
  foreach scene {slow fast} { read_spef -corner $scene $spef }
  set parasitics "final_rcx.spef, extracted as sign-off extracts"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
puts "hold-census: $stage.odb from $::flow_dir, $parasitics, constraints $::env(SDC_FILE)"
elapsed "layout loaded"

set block [ord::get_db_block]
set classes {"macro input" "scan in" "input port" "register to register" other}
set relations {"same leaf" "same gate" "diff branch"}
set big 100000000

# CLASS OF A PIN
# A pin on a macro is a macro input; on a register (a sequential cell that is no clock gate), SI is
# scan in and any other input is register to register; anything else, clock gate enables and
# output ports included, is other. A path launched at an input port is an input port path whatever
# its end pin: it has no launch register. Pins are the timer's objects; the database's names escape
# brackets where the timer's do not, so names are the timer's throughout.
proc pin_class {pin} {
  if {[get_property $pin is_port]} { return other }
  set term [sta::sta_to_db_pin $pin]
  set inst [$term getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} { return "macro input" }
  if {[string match ICG* [$master getName]]} { return other }
  if {![is_sequential $inst]} { return other }
  if {[[$term getMTerm] getName] eq "SI"} { return "scan in" }
  return "register to register"
}

proc is_sequential {inst} {
  set master [[$inst getMaster] getName]
  if {![info exists ::sequential($master)]} {
    set ::sequential($master) [get_property [sta::db_to_sta_inst $inst] is_sequential]
  }
  return $::sequential($master)
}

# A pin of a clock gate or register ends paths; a pin of other logic does not.
proc is_check_pin {pin} {
  if {[get_property $pin is_port]} { return 1 }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} { return 1 }
  return [is_sequential $inst]
}

# PLACE ON THE CLOCK TREE
# The leaf of a clock pin is the net that it hangs on, that is its leaf driver. Its gate is the
# nearest clock gate (ICG*) above it, found through the buffers and inverters of the tree; gates
# nest (u_root_gate over u_front_gate), so the nearest one names the branch.
proc tree_place {net} {
  set leaf [$net getName]
  if {[info exists ::tree_places($leaf)]} { return $::tree_places($leaf) }
  set gate ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} break
    set driver ""
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst]; break } }
    if {$driver eq ""} break
    if {[string match ICG* [[$driver getMaster] getName]]} { set gate [$driver getName]; break }
    set input NULL
    foreach pin {A CLK} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} break
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  set ::tree_places($leaf) [list $leaf $gate]
  return $::tree_places($leaf)
}

# Tree place of a clock pin of the timer, or ""
proc clock_place {pin} {
  if {$pin eq "" || [llength $pin] != 1} { return "" }
  set term [sta::sta_to_db_pin $pin]
  if {$term eq "" || $term eq "NULL" || [$term getNet] eq "NULL"} { return "" }
  return [tree_place [$term getNet]]
}

# The clock pin of the cell of a pin, or ""
proc clock_pin_of {pin} {
  set found [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
  expr {[llength $found] == 1 ? $found : ""}
}

proc relation {launch capture} {
  if {$launch eq "" || $capture eq ""} { return "unknown" }
  lassign $launch launch_leaf launch_gate
  lassign $capture capture_leaf capture_gate
  if {$launch_leaf eq $capture_leaf} { return "same leaf" }
  if {$launch_gate ne "" && $launch_gate eq $capture_gate} { return "same gate" }
  return "diff branch"
}

# What one hold path tells of the pin that it is timed to: class, start, slack, relation, and the
# launch and capture clock pins. The class is that of the pin unless the path starts at a port.
proc path_facts {path pin} {
  set start [get_property $path startpoint]
  set facts [list class [pin_class $pin] start [get_full_name $start] slack [get_property $path slack] \
    relation port launch "" capture ""]
  if {[get_property $start is_port]} {
    dict set facts class "input port"
    return $facts
  }
  set launch [clock_pin_of $start]
  set capture [get_property $path endpoint_clock_pin]
  dict set facts launch $launch
  dict set facts capture $capture
  dict set facts relation [relation [clock_place $launch] [clock_place $capture]]
  return $facts
}

# Worst fast hold path to each endpoint among pins, one search for all: {pin path}
proc worst_paths_to {pins} {
  set found {}
  if {![llength $pins]} { return $found }
  foreach path [find_timing_paths -path_delay min -scenes fast -to $pins \
                  -endpoint_path_count 1 -group_path_count $::big] {
    set end [get_full_name [get_property $path endpoint]]
    if {![dict exists $found $end] || [get_property $path slack] < [get_property [dict get $found $end] slack]} {
      dict set found $end $path
    }
  }
  return $found
}

# Worst fast hold path through one pin that is no endpoint, or ""
proc worst_path_through {pin} {
  set worst ""
  foreach path [find_timing_paths -path_delay min -scenes fast -through $pin \
                  -endpoint_path_count 1 -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  return $worst
}

# TABLE OUTPUT
set tables_file [open $::env(HOLD_CENSUS_TABLES) w]
proc out {line} { puts $line; puts $::tables_file $line }

proc ps {value} { expr {$value eq "" ? "-" : [format %.1f $value]} }

if {$part eq "after"} {
  # HOLD CELLS AND THEIR END PINS
  # Each hold cell is followed through the hold cells after it; the first pin of another cell (or
  # an output port) on the way is an end pin. Power pins are no signal pins and are passed by.
  set holds {}
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} { lappend holds $inst }
  }
  if {![llength $holds]} { error "no hold cell (instance named hold*) in $stage.odb" }
  set hold_ends {}
  set all_ends {}
  foreach inst $holds {
    set queue [list $inst]
    set seen {}
    set ends {}
    while {[llength $queue]} {
      set queue [lassign $queue cell]
      if {[dict exists $seen [$cell getName]]} continue
      dict set seen [$cell getName] 1
      foreach term [$cell getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        set net [$term getNet]
        foreach port [$net getBTerms] {
          set object [get_ports [$port getName]]
          dict set ends [get_full_name $object] $object
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set other [$load getInst]
          if {[string match hold* [$other getName]]} {
            lappend queue $other
          } else {
            set object [sta::db_to_sta_pin $load]
            dict set ends [get_full_name $object] $object
          }
        }
      }
    }
    dict set hold_ends [$inst getName] [dict keys $ends]
    set all_ends [dict merge $all_ends $ends]
  }
  elapsed "[llength $holds] hold cells followed"

  # WORST HOLD PATH OF EACH END PIN
  # Endpoints in one search; pins of logic cells, which end no path, one search each, through them.
  set endpoints {}
  set through {}
  dict for {end object} $all_ends {
    if {[is_check_pin $object]} { lappend endpoints $object } else { lappend through $object }
  }
  set paths [worst_paths_to $endpoints]
  elapsed "[dict size $paths] of [llength $endpoints] endpoints timed"
  foreach object $through {
    set path [worst_path_through $object]
    if {$path ne ""} { dict set paths [get_full_name $object] $path }
  }
  elapsed "[llength $through] logic pins timed"
  set facts {}
  dict for {end object} $all_ends {
    if {[dict exists $paths $end]} {
      dict set facts $end [path_facts [dict get $paths $end] $object]
    } else {
      dict set facts $end [list class [pin_class $object] start "" slack "" relation "no path" launch "" capture ""]
    }
  }

  # ONE END PIN A HOLD CELL
  # Where a chain ends on several pins, the cell counts by the end pin with the worst fast hold slack;
  # pins without a hold path come last, and ties go by the order of the classes above.
  set rule "a chain that ends on several pins counts by its end pin of worst fast hold slack (pins without a hold path last; ties by class order macro input, scan in, input port, register to register, other)"
  set counts {}
  set multi 0
  set mixed 0
  set no_end 0
  set bypass 0
  set port_moved {}
  set by_pin_type {}
  set by_priority {}
  foreach inst $holds {
    set name [$inst getName]
    set ends [dict get $hold_ends $name]
    if {![llength $ends]} {
      incr no_end
      dict incr counts [list other "no path"]
      continue
    }
    if {[llength $ends] > 1} {
      incr multi
      set kinds [lsort -unique [lmap end $ends { dict get $facts $end class }]]
      if {[llength $kinds] > 1} { incr mixed }
    }
    set ranked [lmap end $ends {
      set slack [dict get $facts $end slack]
      list [expr {$slack eq "" ? 1e30 : $slack}] [lsearch $classes [dict get $facts $end class]] $end
    }]
    set chosen [lindex [lsort -real -index 0 [lsort -integer -index 1 [lsort -index 2 $ranked]]] 0 2]
    set fact [dict get $facts $chosen]
    set class [dict get $fact class]
    dict incr counts [list $class [dict get $fact relation]]
    set pin_kind [pin_class [dict get $all_ends $chosen]]
    if {$class eq "input port"} { dict incr port_moved $pin_kind }
    # For comparison: the pin type alone, by the same end pin and by a fixed priority of the types
    dict incr by_pin_type $pin_kind
    dict incr by_priority [lindex $classes [tcl::mathfunc::min {*}[lmap end $ends { lsearch $classes [pin_class [dict get $all_ends $end]] }]]]
    # Does the worst path to the end pin pass this hold cell at all?
    if {[dict exists $paths $chosen]} {
      set through_cell 0
      foreach point [get_property [dict get $paths $chosen] points] {
        if {[string equal -length [expr {[string length $name] + 1}] [get_full_name [get_property $point pin]] $name/]} {
          set through_cell 1
          break
        }
      }
      if {!$through_cell} { incr bypass }
    }
  }
  elapsed "hold cells counted"

  # TABLES 1 AND 2
  out ""
  out "HOLD CELLS BY END PIN CLASS AND CLOCK TREE RELATION"
  out "layout $::flow_dir/final.odb, $parasitics; worst hold path (fast scene, min delay) to each end pin"
  out "relation of its launch and capture register clock pins: same leaf = same clock net (same leaf driver);"
  out "same gate = different leaves under the same nearest clock gate; diff branch = anything else"
  out "rule: $rule"
  out [format "%-20s %7s %10s %10s %11s %8s %8s %7s" class cells "same leaf" "same gate" "diff branch" unknown "no path" diff%]
  set totals [dict create cells 0 "same leaf" 0 "same gate" 0 "diff branch" 0 unknown 0 "no path" 0 port 0]
  foreach class $classes {
    set row {}
    set cells 0
    foreach column [list {*}$relations unknown "no path" port] {
      set n [expr {[dict exists $counts [list $class $column]] ? [dict get $counts [list $class $column]] : 0}]
      dict set row $column $n
      incr cells $n
      dict incr totals $column $n
    }
    dict incr totals cells $cells
    if {$class eq "input port"} {
      out [format "%-20s %7d %10s %10s %11s %8s %8d %7s" $class $cells - - - - [dict get $row "no path"] -]
      continue
    }
    set timed [expr {[dict get $row "same leaf"] + [dict get $row "same gate"] + [dict get $row "diff branch"]}]
    out [format "%-20s %7d %10d %10d %11d %8d %8d %7s" $class $cells [dict get $row "same leaf"] [dict get $row "same gate"] \
      [dict get $row "diff branch"] [dict get $row unknown] [dict get $row "no path"] \
      [expr {$timed ? [format %.1f [expr {100.0 * [dict get $row "diff branch"] / $timed}]] : "-"}]]
  }
  set timed [expr {[dict get $totals "same leaf"] + [dict get $totals "same gate"] + [dict get $totals "diff branch"]}]
  out [format "%-20s %7d %10d %10d %11d %8d %8d %7s" total [dict get $totals cells] [dict get $totals "same leaf"] \
    [dict get $totals "same gate"] [dict get $totals "diff branch"] [dict get $totals unknown] [dict get $totals "no path"] \
    [expr {$timed ? [format %.1f [expr {100.0 * [dict get $totals "diff branch"] / $timed}]] : "-"}]]
  out "hold cells: [llength $holds]; ending on several pins: $multi, of which on pins of more than one class: $mixed; with no end pin: $no_end"
  out "input port row: paths from an input port, no launch register; of them by end pin: [expr {[dict size $port_moved] ? $port_moved : "none"}]"
  out "hold cells whose end pin's worst path does not pass them: $bypass"
  proc class_counts {counts} {
    join [lmap class $::classes { format "%s %d" $class [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}] }] ", "
  }
  out "by the pin type of the same end pin, ports only where the pin is one: [class_counts $by_pin_type]"
  out "by pin type with a fixed priority (macro input, scan in, input port, register to register, other): [class_counts $by_priority]"
  out "end pins: [dict size $all_ends], of them logic pins timed through: [llength $through]"

  # BARE SHIFT PATHS
  # Scan-in pins fed straight from a flop's QN on the same leaf, with no cell between: the hold
  # that a path between neighbouring registers keeps with no skew and no delay cell.
  set bare {}
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
    set driver ""
    foreach term [[$si getNet] getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
    if {$driver eq "" || ![is_sequential $driver]} continue
    if {[[$driver findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} continue
    lappend bare [sta::db_to_sta_pin $si]
  }
  if {![llength $bare]} { error "no bare shift path in final.odb" }
  set slacks [lsort -real [lmap path [find_timing_paths -path_delay min -scenes fast -to $bare -endpoint_path_count 1 \
    -group_path_count [llength $bare]] { get_property $path slack }]]
  set count [llength $slacks]
  out ""
  out [format "bare shift paths on one leaf: %d, fast hold slack min %.1f ps, 10th percentile %.1f ps, median %.1f ps" \
    $count [lindex $slacks 0] [lindex $slacks [expr {$count / 10}]] [lindex $slacks [expr {$count / 2}]]]
} else {
  # TABLE 3: THE 20 WORST HOLD PATHS BEFORE REPAIR, one per endpoint
  set worst {}
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    lappend worst [list [get_property $path slack] $path]
  }
  set worst [lrange [lsort -real -index 0 $worst] 0 19]
  if {![llength $worst]} { error "no hold path in $stage.odb" }
  # Early or late arrival of the rising edge of a clock at a clock pin, at the fast scene
  proc arrival {pin clock side} {
    if {$pin eq "" || $clock eq ""} { return "" }
    with_output_to_variable text { report_arrival -scene fast -digits 3 $pin }
    set head "([get_name $clock] ^) r "
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
      return [expr {$side eq "early" ? $early : $late}]
    }
    return ""
  }
  set rows {}
  foreach entry $worst {
    set path [lindex $entry 1]
    set end [get_property $path endpoint]
    set fact [path_facts $path $end]
    lappend rows [list [dict get $fact start] [get_full_name $end] [dict get $fact class] [dict get $fact slack] \
      [arrival [dict get $fact launch] [get_property $path startpoint_clock] early] \
      [arrival [get_property $path endpoint_clock_pin] [get_property $path endpoint_clock] late] [dict get $fact relation]]
  }
  set start_width [tcl::mathfunc::max 10 {*}[lmap row $rows { string length [lindex $row 0] }]]
  set end_width [tcl::mathfunc::max 8 {*}[lmap row $rows { string length [lindex $row 1] }]]
  set line_format "%-5s  %-${start_width}s  %-${end_width}s  %-15s %9s %10s %11s  %s"
  out ""
  out "THE 20 WORST HOLD PATHS BEFORE REPAIR"
  out "layout $::flow_dir/$stage.odb, $parasitics; fast scene, min delay, one path per endpoint"
  out "launch_ps: early arrival of the clock at the launch register's clock pin (- for a port); capture_ps: late"
  out "arrival at the capture clock pin; fast scene, derates in, reconvergence credit not taken off"
  out [format $line_format rank startpoint endpoint class slack_ps launch_ps capture_ps relation]
  set rank 0
  set slack_sum 0.0
  set by_relation {}
  foreach row $rows {
    lassign $row start end class slack launch_arrival capture_arrival relation
    out [format $line_format [incr rank] $start $end $class [ps $slack] [ps $launch_arrival] [ps $capture_arrival] $relation]
    set slack_sum [expr {$slack_sum + $slack}]
    dict incr by_relation $relation
  }
  out [format $line_format total "$rank paths" "" "" [ps $slack_sum] "" "" [join [lmap {k v} $by_relation { string cat "$k " $v }] ", "]]
  elapsed "20 worst paths"

  # TABLE 4: HOLD-VIOLATING ENDPOINTS BEFORE REPAIR
  # Endpoints below a slack at the fast scene, by class and relation of their worst path: below 0,
  # and below the hold margin that the tree stage repairs to.
  proc endpoints_below {scene limit} {
    set found {}
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $limit -endpoint_path_count 1 \
                    -group_path_count $::big] {
      if {[get_property $path slack] >= $limit} continue
      set end [get_property $path endpoint]
      set name [get_full_name $end]
      if {[dict exists $found $name] && [dict get $found $name slack] <= [get_property $path slack]} continue
      dict set found $name [path_facts $path $end]
    }
    return $found
  }
  proc endpoint_table {title found} {
    set counts {}
    set worst_of {}
    set tns_of {}
    dict for {end fact} $found {
      set class [dict get $fact class]
      set slack [dict get $fact slack]
      dict incr counts [list $class [dict get $fact relation]]
      dict incr counts [list $class all]
      dict incr counts [list total [dict get $fact relation]]
      dict incr counts [list total all]
      foreach key [list $class total] {
        dict set worst_of $key [expr {[dict exists $worst_of $key] ? min([dict get $worst_of $key], $slack) : $slack}]
        dict set tns_of $key [expr {([dict exists $tns_of $key] ? [dict get $tns_of $key] : 0.0) + min(0.0, $slack)}]
      }
    }
    set line_format "%-20s %9s %10s %10s %11s %8s %9s %10s %7s"
    out ""
    out $title
    out [format $line_format class endpoints "same leaf" "same gate" "diff branch" unknown worst_ps tns_ps diff%]
    foreach class [list {*}$::classes total] {
      set n {}
      foreach column [list all {*}$::relations unknown] {
        dict set n $column [expr {[dict exists $counts [list $class $column]] ? [dict get $counts [list $class $column]] : 0}]
      }
      set worst [expr {[dict exists $worst_of $class] ? [format %.1f [dict get $worst_of $class]] : "-"}]
      set tns [format %.1f [expr {[dict exists $tns_of $class] ? [dict get $tns_of $class] : 0.0}]]
      if {$class eq "input port"} {
        out [format $line_format $class [dict get $n all] - - - - $worst $tns -]
        continue
      }
      set timed [expr {[dict get $n "same leaf"] + [dict get $n "same gate"] + [dict get $n "diff branch"]}]
      out [format $line_format $class [dict get $n all] [dict get $n "same leaf"] [dict get $n "same gate"] \
        [dict get $n "diff branch"] [dict get $n unknown] $worst $tns \
        [expr {$timed ? [format %.1f [expr {100.0 * [dict get $n "diff branch"] / $timed}]] : "-"}]]
    }
  }
  set violators [endpoints_below fast 0]
  endpoint_table "HOLD-VIOLATING ENDPOINTS BEFORE REPAIR\nlayout $::flow_dir/$stage.odb, $parasitics; endpoints with fast hold slack below 0, worst path each\nthe input port row counts paths from an input port; the total row counts all" $violators
  set slow_only 0
  dict for {name fact} [endpoints_below slow 0] {
    if {![dict exists $violators $name]} { incr slow_only }
  }
  out "endpoints that violate hold at the slow scene only: $slow_only"
  # The margin that the layout was repaired to: HOLD_CENSUS_MARGIN, else hold_margin of the settings
  if {[info exists ::env(HOLD_CENSUS_MARGIN)] && $::env(HOLD_CENSUS_MARGIN) ne ""} {
    set margin $::env(HOLD_CENSUS_MARGIN)
    set margin_source HOLD_CENSUS_MARGIN
  } else {
    set margin $::hold_margin
    set margin_source "hold_margin of flow/settings.tcl"
  }
  if {$margin > 0} {
    endpoint_table "ENDPOINTS BELOW THE HOLD MARGIN BEFORE REPAIR\nlayout $::flow_dir/$stage.odb, $parasitics; endpoints with fast hold slack below $margin ps ($margin_source)\nworst_ps and tns_ps as above, of slack below 0" \
      [endpoints_below fast $margin]
  }
  elapsed "violating endpoints counted"

  # SCAN LINKS: where each scan flop and the register or port driving its SI pin hang, for all
  # links, as a base for the tables above
  set links {}
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
    set net [$si getNet]
    set relation unknown
    for {set depth 0} {$depth < 16} {incr depth} {
      if {[llength [$net getBTerms]]} { set relation port; break }
      set driver ""
      foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst]; break } }
      if {$driver eq ""} break
      if {[is_sequential $driver]} {
        set relation [relation [clock_place [clock_pin_of [sta::db_to_sta_pin [$driver findITerm SI]]]] \
          [clock_place [clock_pin_of [sta::db_to_sta_pin $si]]]]
        break
      }
      set input [$driver findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set net [$input getNet]
    }
    dict incr links $relation
  }
  set count [tcl::mathop::+ {*}[dict values $links]]
  out ""
  out "all scan links of $stage.odb (SI pin and the register or port driving it): [join [lmap relation [list {*}$relations port unknown] {
    format "%s %d (%.1f%%)" $relation [expr {[dict exists $links $relation] ? [dict get $links $relation] : 0}] \
      [expr {100.0 * ([dict exists $links $relation] ? [dict get $links $relation] : 0) / max(1, $count)}]
  }] ", "] of $count"
  elapsed "scan links"
}

close $tables_file
elapsed "$part part"
puts "hold-census: done"
