# Worst setup slack at the slow corner on the port paths of one stage (PORT_STAGE), a row for each
# bus: into each output from its register, and from each input into its registers. The placed
# stages use the placement's wire estimate, the final layout its extracted slow-corner parasitics.
source flow/common.tcl
set stage $::env(PORT_STAGE)
if {$stage eq "final"} {
  source flow/corners.tcl
  set ::clock_tree_built 1
  load_stage final
  define_scenes
  set_propagated_clock [all_clocks]
  read_spef -corner slow $flow_dir/final_rcx.spef
  set scene {-scenes slow}
} elseif {$stage in {place scan_stitch global_place}} {
  load_stage $stage
  estimate_parasitics -placement
  set scene {}
} else {
  error "the port report reads a placed stage before the tree, or the final layout, not $stage"
}

proc bus_of {name} { regsub {\[[0-9]+\]$} $name {} }

# One row for each bus: ports reached, worst slack and the port or register of the worst path
proc bus_rows {paths side} {
  set rows {}
  foreach path $paths {
    if {$side eq "out"} {
      set port [get_full_name [get_property $path endpoint]]
      set other [get_full_name [get_property $path startpoint]]
    } else {
      set port [get_full_name [get_property $path startpoint]]
      set other [get_full_name [get_property $path endpoint]]
    }
    set bus [bus_of $port]
    set slack [get_property $path slack]
    if {![dict exists $rows $bus]} { dict set rows $bus [list 0 1e30 ""] }
    lassign [dict get $rows $bus] count worst where
    incr count
    if {$slack < $worst} { set worst $slack; set where "$port, $other" }
    dict set rows $bus [list $count $worst $where]
  }
  return $rows
}

set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[llength [get_clocks -quiet $name]]} continue
  lappend inputs $port
}
set out_paths [find_timing_paths -to [all_outputs] -path_delay max {*}$scene \
                 -group_path_count 1000000 -endpoint_path_count 1]
set in_paths {}
foreach port $inputs {
  foreach path [find_timing_paths -from $port -path_delay max {*}$scene -group_path_count 1 \
                  -endpoint_path_count 1] { lappend in_paths $path }
}
if {![llength $out_paths] || ![llength $in_paths]} { error "no port path found at stage $stage" }

puts "port paths at the slow corner, stage $stage"
foreach {side paths} [list out $out_paths in $in_paths] {
  puts [format "\n%-4s %-22s %6s %10s  %s" $side bus ports worst_ps "worst path (port, register)"]
  set rows [bus_rows $paths $side]
  foreach bus [lsort [dict keys $rows]] {
    lassign [dict get $rows $bus] count worst where
    puts [format "%-4s %-22s %6d %10.1f  %s" $side $bus $count $worst $where]
  }
}
